==========================================
Ulithi-SVD interface specification
==========================================

Ulithi-SVD receives one upper bidiagonal matrix B with its left factor U and
right factor V on a 64-bit AXI4-Stream from the bidiagonalization stage, runs
implicit-shift QR sweeps until every superdiagonal entry has converged, and
returns the singular values with the updated U and V on a second 64-bit
AXI4-Stream to the writeback stage. An APB3 port sets the problem size and
iteration limits, starts memory BIST and reads status. This document gives
what is seen at the ports and registers of both levels, the top
``ulithi_svd`` and the hardened slice ``svd_slice``.

1 Top-level ports
=================

The top's ports are grouped by prefix and placed on the die edge given in
the table.

============================  =====  ===========  =====  ==============================================
Port                          Dir    Clock        Edge   Description
============================  =====  ===========  =====  ==============================================
``core_clk``                  in     .            S      Core clock, 850 MHz (1 GHz from 1.3)
``core_rst_n``                in     async        S      Core reset, active low
``apb_clk``                   in     .            S      APB clock, 100 MHz, asynchronous to core_clk
``apb_rst_n``                 in     async        S      APB reset, active low
``test_clk``                  in     .            S      Scan shift clock, 100 MHz
``s_axis_tdata[63:0]``        in     core_clk     W      Input stream data
``s_axis_tvalid``             in     core_clk     W      Input stream valid
``s_axis_tready``             out    core_clk     W      Input stream ready
``s_axis_tlast``              in     core_clk     W      Last beat of each part of a problem
``m_axis_tdata[63:0]``        out    core_clk     E      Output stream data
``m_axis_tvalid``             out    core_clk     E      Output stream valid
``m_axis_tready``             in     core_clk     E      Output stream ready
``m_axis_tlast``              out    core_clk     E      Last beat of each part of a result
``apb_psel``                  in     apb_clk      S      APB select
``apb_penable``               in     apb_clk      S      APB enable
``apb_pwrite``                in     apb_clk      S      APB write
``apb_paddr[11:0]``           in     apb_clk      S      APB byte address
``apb_pwdata[31:0]``          in     apb_clk      S      APB write data
``apb_prdata[31:0]``          out    apb_clk      S      APB read data
``apb_pready``                out    apb_clk      S      APB ready
``apb_pslverr``               out    apb_clk      S      APB slave error
``scan_en``                   in     test_clk     S      Scan shift enable
``scan_in[87:0]``             in     test_clk     S      Scan chain inputs
``scan_out[87:0]``            out    test_clk     S      Scan chain outputs
``test_mode``                 in     static       S      Scan test mode
``bist_mode``                 in     static       S      Memory BIST mode
``bist_done``                 out    apb_clk      S      BIST finished
``bist_fail``                 out    apb_clk      S      BIST found a fault, valid while bist_done is high
``apb_irq``                   out    apb_clk      S      Interrupt request, from release 1.1 (section 12)
============================  =====  ===========  =====  ==============================================

The scan width is the slice count times the slice's eight chains plus the
top's 24 chains. The static pins ``test_mode`` and ``bist_mode`` change
only while ``core_rst_n`` is asserted.

2 Problem sequence
==================

A problem passes through four phases: commit, input, solve and output.

1. Software writes ``M``, ``N``, ``SWEEP_LIMIT``, ``TOL`` and the two
   ``INJECT`` registers, then writes ``CTRL.COMMIT``. The commit transfers
   all settings to the core together, and they apply to exactly one problem.
2. ``s_axis_tready`` is high only while a commit is pending, the core is idle
   and ``bist_mode`` is low. The first accepted beat consumes the commit.
   When the commit was written during the previous problem,
   ``s_axis_tready`` rises no earlier than the second ``core_clk`` edge after
   the core ends that problem (``STATUS.BUSY`` falls), from release 1.5.
3. After the last input beat the core runs the chase and then returns the
   result on ``m_axis``.
4. The core is idle again once the last output beat has left ``m_axis``.
   The next problem needs its own commit, which software may write at any
   time after the previous problem's first input beat.

A second ``CTRL.COMMIT`` while one is pending ends with ``apb_pslverr`` and
has no effect.

3 Input stream
==============

One problem is sent as three parts, each closed by ``s_axis_tlast`` on its
last beat. The core counts beats from the committed m and n. A ``tlast`` on
another beat, or a missing one, sets ``STATUS.FRAME_ERR`` and the count
still governs.

======  ==========================  ===============================================
Part    Beats                       Beat contents
======  ==========================  ===============================================
B       n                           ``{e_i, d_i}``, FP32 each, e_i in bits 63:32
U       m x ceil(n/2), row-major    entry 2p in bits 23:0, entry 2p+1 in bits 47:24
V       n x ceil(n/2), row-major    as U
======  ==========================  ===============================================

Beat i of part B holds d_i and e_i for i = 0 to n-1. e_(n-1) is ignored and
taken as zero. U and V entries are 24-bit two's complement Q1.22 numbers
(1.0 is 0x400000). Bits 63:48 of U and V beats are ignored, and so is the
upper entry of a row's last beat when n is odd. FP32 inputs are read with
subnormals flushed to zero. Infinities and NaNs in B give undefined results,
and from release 1.4.1 they set ``STATUS.INVALID`` (section 5).

4 Output stream
===============

The result has the same three parts, each closed by ``m_axis_tlast``.

================  ==========================  ===================================================
Part              Beats                       Beat contents
================  ==========================  ===================================================
Singular values   ceil(n/2)                   sigma_2p in bits 31:0, sigma_2p+1 in bits 63:32
U                 m x ceil(n/2), row-major    entry 2p in bits 23:0, entry 2p+1 in bits 47:24
V                 n x ceil(n/2), row-major    as U
================  ==========================  ===================================================

sigma_i is the magnitude of d_i of the converged diagonal as FP32, in diagonal order. The
values are not sorted. Where the final d_i is negative, column i of V is
negated on the way out, with saturation (the negation of 0x800000 is
0x7FFFFF). Unused bits and the upper entry or word of a part's last beat for
odd n are zero. The core never stalls the chase for output backpressure.
It stops sending rows while its 32-word output FIFO has no free credit.

5 APB registers
===============

The APB port is an APB3 slave with 32-bit registers at word addresses.
Registers marked *core* live in the core_clk domain and are reached through
a request and acknowledge handshake, so each access to them takes wait
states. An access to a *core* register whose request reaches the core while
the core is in reset ends with ``apb_pslverr`` and has no effect. An access
in flight when a core reset begins either ends so, or completes normally,
and its command then ran before the reset, which clears it, or after it.
A write with a value outside a register's range, a write to a read-only
register and an access to an unmapped address end with ``apb_pslverr`` and
have no effect.

======  ==================  ======  ======  ============  ====================================================
Offset  Name                Access  Domain  Reset         Contents
======  ==================  ======  ======  ============  ====================================================
0x000   ``ID``              RO      apb     0x55535644    Block identifier
0x004   ``CTRL``            WO      core    .             Commands, see below
0x008   ``M``               RW      apb     128           Rows of U, 1 to 128
0x00C   ``N``               RW      apb     64            Order of B, 1 to 64
0x010   ``SWEEP_LIMIT``     RW      apb     1024          Sweeps allowed, 0 to 65535
0x014   ``TOL``             RW      apb     0x35000000    Convergence tolerance, FP32 (2^-21)
0x018   ``INJECT0``         RW      apb     0             ECC error injection, first slot
0x01C   ``INJECT1``         RW      apb     0             ECC error injection, second slot
0x020   ``STATUS``          RO      core    0             Problem and BIST state
0x024   ``SWEEPS``          RO      core    0             Sweeps of the last problem, or of the running
                                                          problem once its chase has started
0x028   ``STEP_MAX``        RO      core    0             Longest step interval of the last problem, cycles
0x02C   ``ECC_COUNT``       RO      core    0             Corrected count in 15:0, uncorrectable in 31:16
0x030   ``BIST_RESULT0``    RO      core    0             Fail bits of macros 0 to 31
0x034   ``BIST_RESULT1``    RO      core    0             Fail bits of macros 32 to 48 in bits 16:0
0x038   ``CYCLES``          RO      core    0             Core cycles of the last problem
0x040   ``IRQ_ENABLE``      RW      apb     0             Interrupt enables, from release 1.1 (section 12)
0x044   ``IRQ_PENDING``     RW1C    apb     0             Pending interrupts, from release 1.1 (section 12)
0x0FC   ``REVISION``        RO      apb     See 13        Build revision, from release 1.4 (section 13),
                                                          0x00000015 in 1.5
======  ==================  ======  ======  ============  ====================================================

The ``CTRL`` bits are commands. A write with more than one bit set ends with
``apb_pslverr``.

===  ==============  ================================================================
Bit  Name            Action
===  ==============  ================================================================
0    ``COMMIT``      Transfer M, N, SWEEP_LIMIT, TOL and INJECT0/1 for the next problem
1    ``BIST_START``  Start BIST on all 49 macros (only with bist_mode high and the core idle)
2    ``ECC_POLL``    Send an ECC beat along the chain and update ECC_COUNT
===  ==============  ================================================================

``COMMIT`` with ``bist_mode`` high, and ``BIST_START`` with ``bist_mode``
low or while a problem or BIST runs, end with ``apb_pslverr``.

The ``STATUS`` bits are the following.

===  ==================  ======================================================================
Bit  Name                Meaning
===  ==================  ======================================================================
0    ``BUSY``            A problem is being received, solved or returned
1    ``COMMIT_PENDING``  A commit waits for its problem's first beat
2    ``DONE``            The last problem has been returned completely
3    ``LIMIT``           The sweep limit ended the last problem before convergence. Set when
                         the chase ends, before the result has left ``m_axis``
4    ``UNCORR``          An uncorrectable ECC error was counted during the last problem
5    ``FRAME_ERR``       The last problem's input had a misplaced or missing tlast
6    ``BIST_BUSY``       BIST is running
7    ``BIST_DONE``       BIST has finished since the last BIST_START
8    ``BIST_FAIL``       At least one macro failed, or BIST timed out
9    ``BIST_TIMEOUT``    BIST did not finish within 20,000 cycles
10   ``INVALID``         The last problem's B held an infinity or a NaN, from release 1.4.1
===  ==================  ======================================================================

``INVALID`` is set when the core takes a B beat with an exponent field of
all ones in d_i (bits 30:23) or, for i below n-1, in e_i (bits 62:55). The
first input beat of the next problem clears it, as it clears ``DONE``,
``LIMIT``, ``UNCORR`` and ``FRAME_ERR``. Such a problem runs and ends as
any other, with ``DONE`` and, if the sweep limit ends it, ``LIMIT``, and
its results are undefined. ``INVALID`` is no interrupt source (section 12).

``INJECT0`` and ``INJECT1`` each name one word of U or V whose LOAD is
corrupted on its way into the slice. The slice flips bit 0 (single) or bits
0 and 1 (double) of entry 2p's 30-bit codeword before it writes the word.

=====  ==========  ================================
Bits   Field       Meaning
=====  ==========  ================================
4:0    ``PAIR``    Column pair p
11:5   ``ROW``     Row r
12     ``V``       1 for V, 0 for U
13     ``DOUBLE``  1 for two bits, 0 for one
14     ``EN``      Injection enabled
=====  ==========  ================================

Macro numbers in ``BIST_RESULT0`` and ``BIST_RESULT1`` are 6s + j for local
macro j of slice s, and 48 for the top's own macro. The local macro numbers
are: 0 bank 0 U rows 0 to 7, 1 bank 0 U rows 8 to 15, 2 bank 0 V rows 0 to 7,
3 to 5 the same in bank 1.

``ECC_COUNT`` holds the slices' saturating counts as of the last ECC beat.
The core sends an ECC beat after each problem's last output row and on
``CTRL.ECC_POLL``. Counts are cumulative from the last core reset.
``STEP_MAX`` is the longest interval between the first ROT beats of two
consecutive steps of one sweep. ``CYCLES`` counts from the ``core_clk`` edge
that takes a problem's first input beat to the one that takes its last
output beat, the difference of the two edges' numbers.

6 Slice ports
=============

The slice has no parameters. Everything between the top and the slices,
apart from clock, reset and test pins, rides the chain.

==========================  =====  ======  ================================================
Port                        Dir    Edge    Description
==========================  =====  ======  ================================================
``core_clk``                in     S       Core clock (test_clk in scan test)
``core_rst_n``              in     S       Synchronous reset from the top's reset pipeline
``test_mode``               in     S       Scan test mode
``scan_en``                 in     S       Scan shift enable
``bist_mode``               in     S       Memory BIST mode
``scan_in[7:0]``            in     S       Scan chain inputs
``scan_out[7:0]``           out    S       Scan chain outputs
``chain_in_valid``          in     W       Chain beat valid
``chain_in_op[2:0]``        in     W       Chain beat opcode
``chain_in_data[63:0]``     in     W       Chain beat data
``chain_out_valid``         out    E       Chain beat valid, same heights as chain_in
``chain_out_op[2:0]``       out    E       Chain beat opcode
``chain_out_data[63:0]``    out    E       Chain beat data
==========================  =====  ======  ================================================

7 Chain beats
=============

The chain carries one beat per cycle when ``valid`` is high and never
stalls. Every beat passes a slice in exactly 2 cycles. The opcodes and data
fields are the following.

==  ==========  =======================================================================================
Op  Name        Data fields
==  ==========  =======================================================================================
0   ``CFG``     m in 7:0, n in 14:8, slice index in 18:15
1   ``LOAD``    entry 2p in 23:0, entry 2p+1 in 47:24, pair p in 52:48, row r in 59:53, V in 60, inject in 62:61
2   ``ROT``     c in 23:0, s in 47:24, column k in 53:48, V in 54, first step of a sweep in 55
3   ``READ``    row r in 59:53, V in 60
4   ``DATA``    two entries in 47:0, or two FP32 singular values in 63:0
5   ``BIST``    none
6   ``STATUS``  fail bits by position in 47:0, done in 63
7   ``ECC``     corrected count in 15:0, uncorrectable count in 31:16
==  ==========  =======================================================================================

Unlisted bits are zero. The rules for each beat are these.

* ``CFG``: each slice takes the incoming index as its own and forwards the
  index plus one. The head sends index 0. m and n hold until the next CFG.
* ``LOAD``: the owner of row r (r mod 8 equal to its index) encodes both
  entries and writes the word. The inject field is 0 for none, 1 for a flip
  of bit 0 and 2 for a flip of bits 0 and 1 of entry 2p's codeword.
* ``ROT``: each slice applies x' = c x + s y and y' = c y - s x to columns k
  (x) and k+1 (y) of every row that it owns and that exists (r < m for U,
  r < n for V). V = 1 is a right rotation, applied to V, and V = 0 is a left
  rotation, applied to U. Each step sends its V beat first. c and s are
  Q1.22.
* ``READ``: the owner fills the ceil(n/2) slots that start 4 slots after the
  READ with DATA beats of the row, one column pair per beat in order. Entries
  are corrected where ECC allows, and an uncorrectable entry is sent as its
  raw data bits. The head leaves those slots empty.
* ``DATA``: passed unchanged. The head inserts the singular values as DATA
  beats, so the whole result leaves from the chain's east end.
* ``BIST``: starts every slice's BIST.
* ``STATUS``: each slice shifts the incoming fail field left by 6, inserts
  its own fail bits (bit j for local macro j) at bits 5:0, and ANDs its done
  bit into bit 63. The head sends zero fail bits and done set. Slice s's bits
  therefore arrive at bits 6(7-s)+5 to 6(7-s).
* ``ECC``: each slice adds its own counts to both fields, saturating at
  0xFFFF. The head sends zeros.

The head sends a step's two ROT beats back to back, the V beat first, and
holds the step's first beat at least one step's update count R (the U rows
plus the V rows that one slice owns) after the previous step's. A slice
needs steps at least max(R, 6) cycles apart, because a row's next update
waits for its write-back. The chase engine issues steps no closer than 38
cycles, so steps reach the slices at least max(R, 38) cycles apart.
It sends READ beats only against free output FIFO credits, and only after
the last step's updates have finished in every slice. Singular-value DATA
beats take a credit each, from the same counter.

8 Slice memory organization
===========================

Each entry is stored as a 30-bit (30,24) Hsiao SEC-DED codeword, data in
bits 23:0 and check bits in 29:24. Column pair p of a row is one 64-bit
word: entry 2p's codeword in bits 29:0, entry 2p+1's in bits 59:30, bits
63:60 zero. Even pairs are in bank 0 and odd pairs in bank 1.

============  =======================  ======================================
Local macro   Contents                 Word address
============  =======================  ======================================
0, 3          U local rows 0 to 7      (local_row mod 8) x 16 + p div 2
1, 4          U local rows 8 to 15     (local_row mod 8) x 16 + p div 2
2, 5          V local rows 0 to 7      (local_row mod 8) x 16 + p div 2
============  =======================  ======================================

The local row is r div 8. A rotation on columns k and k+1 reads and writes
one word when k is even, and one word in each bank with a half-word mask
when k is odd.

9 Meeting requests
==================

Where two requests can meet on one address or resource, the outcome is
defined here.

============================================  ====================================================================
Case                                          Outcome
============================================  ====================================================================
Same-word read and write in one cycle,        The read returns the word as written in that cycle: the new half
slice bank or ``bd_ram``                      under the mask and the old half that the pipeline holds
Row update whose word has a write in          The update is held, and released in the write's own cycle, where
flight (stages M to E)                        the forward serves it
READ fill slots                               Empty at the head, filled only by the row's owner
Output FIFO full                              READ and singular-value DATA beats wait for a credit; nothing is lost
APB access to a core register whose request   ``apb_pslverr``, no effect
reaches the core while the core is in reset
APB access to a core register in flight when  Either ``apb_pslverr`` with no effect, or a normal completion, and
a core reset begins                           its command then ran before the reset, which clears it, or after it
APB access to a core register whose setup     Either ``apb_pslverr`` with no effect or a normal completion, as the
cycle ends at one of the first three          core's reset synchronizer releases; never a partial effect
``apb_clk`` rising edges after
``core_rst_n`` rises
APB access during an APB reset                ``apb_pready`` is low from the third ``apb_clk`` rising edge after
                                              ``apb_rst_n`` falls until the reset has been released. A transfer
                                              that completes at or before that edge completes as without the
                                              reset, and the reset then clears what it wrote
APB access in the first cycle after an APB    Completes normally, with two more wait states than outside a reset
reset ends
``CTRL.COMMIT`` and an input beat in one      The beat is accepted only if a commit was pending before that
cycle                                         cycle. A second ``CTRL.COMMIT`` that meets the first input beat of
                                              the pending problem either ends with ``apb_pslverr`` and has no
                                              effect or is accepted for the next problem
BIST against function                         BIST runs only with ``bist_mode`` high, when the stream ports are
                                              idle (``s_axis_tready`` and ``m_axis_tvalid`` low)
Single ECC error in a used entry              Corrected, counted once per decode, and written back corrected
Uncorrectable ECC error in a used entry       Counted once per decode; the row update's writes are cancelled, so
                                              the entry stays as stored
============================================  ====================================================================

10 Resets
=========

Each reset can be asserted alone. ``core_rst_n`` must be low at five or more
consecutive rising edges of ``core_clk``, and ``apb_rst_n`` at two or more
of ``apb_clk``, each with its clock running. A shorter pulse is not allowed.
The outcome of each reset is the following.

*Core reset alone.* The problem in progress is abandoned, the chain, the
output FIFO and the pending commit are cleared, and BIST is abandoned with
its results cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are low during
the reset and stay low until the next ``CTRL.COMMIT``, because a new
problem must start at its B part. The west neighbour must abandon its
partial problem and the east neighbour must drop a partial result before
software writes the next commit. The APB registers keep their values.
``ECC_COUNT``, ``STATUS``, ``SWEEPS``, ``STEP_MAX``, ``CYCLES`` and the BIST
results return to zero.

*APB reset alone.* The APB registers return to their reset values, and a
commit that has not yet met its first input beat is cancelled, so a problem
never starts with settings that software can no longer read back. A problem
that has already started finishes with its own settings. ``bist_done`` and
``bist_fail`` are low during the reset and show the BIST state again at the
third apb_clk rising edge after it, within three cycles.

11 BIST
=======

``CTRL.BIST_START`` clears the results, sends a BIST beat along the chain
and starts the top macro's own sequencer. Every macro runs March C- over both
ports and a write-mask pass at once. The top then sends STATUS beats every
256 cycles until the returned done bit is set and its own sequencer has
finished, or until 20,000 cycles have passed. At the end it stores the 49
fail bits, sets ``STATUS.BIST_DONE`` and raises ``bist_done``. ``bist_fail``
is the OR of the 49 fail bits and the timeout, and it is valid whenever
``bist_done`` is high. An unfinished test therefore never reads as a pass.
BIST never reads and writes one word in the same cycle.

12 Interrupt
============

Release 1.1 adds a level interrupt, so that software need not poll
``STATUS`` through the core handshake. Release 1.0 has neither the pin nor
the two registers, and an access to 0x040 or 0x044 there ends with
``apb_pslverr``.

Five ``STATUS`` bits are interrupt sources. Each source has a bit in
``IRQ_ENABLE`` and in ``IRQ_PENDING``, at the same position as in
``STATUS``, as the following table lists.

===  ===============  ===================================================
Bit  Source           Event
===  ===============  ===================================================
2    ``DONE``         A problem has been returned completely
3    ``LIMIT``        The sweep limit ended a problem before convergence
4    ``UNCORR``       An uncorrectable ECC error was counted in a problem
5    ``FRAME_ERR``    A problem's input had a misplaced or missing tlast
7    ``BIST_DONE``    BIST has finished
===  ===============  ===================================================

``STATUS.INVALID`` (bit 10, from release 1.4.1) raises no event and has no
bit in either register.

An event is the rising edge of the source's ``STATUS`` bit in the core. It
reaches the APB side through a synchronizer, and the ``apb_clk`` edge at
which it sets its ``IRQ_PENDING`` bit, whatever the enable, is its arrival.
The arrival comes two to five ``apb_clk`` cycles after the event. For
``BIST_DONE`` the arrival is at the edge at which ``bist_done`` rises or up
to two cycles after it, never before. ``apb_irq`` is high while any pending bit is set
whose enable is set. It is a register that takes the OR of the pending bits
ANDed with the enables one ``apb_clk`` cycle later, so it rises in the
cycle after the arrival, at most six ``apb_clk`` cycles after the event.

Both registers take a write at the end of the transfer's setup cycle (the
first cycle with ``apb_psel`` high and ``apb_penable`` low). A write of
``IRQ_ENABLE`` replaces the enables. A write of ``IRQ_PENDING`` clears each
bit that is written as 1 and leaves the others. A write with a bit set
outside bits 2, 3, 4, 5 and 7 ends with ``apb_pslverr`` and has no effect.
Reads return the registers as they stood in the setup cycle, with zeros in
the other bits. Reading ``STATUS`` or ``IRQ_PENDING`` clears nothing.
Accesses to both registers complete without wait states, whatever the
core's state, except a transfer that an APB reset holds, which completes
after the reset as section 9 gives.

A source bit that stays set raises no further event, so software that
clears a pending bit while ``STATUS`` still shows the condition gets no
second interrupt for it. The first input beat of the next problem clears
``DONE``, ``LIMIT``, ``UNCORR`` and ``FRAME_ERR``, and the next
``CTRL.BIST_START`` clears ``BIST_DONE``, so each can rise again. A
misplaced tlast on that first beat therefore raises a ``FRAME_ERR`` event
also when the previous problem left ``FRAME_ERR`` set.

After power-up, and after scan test, ``core_rst_n`` must have been low at
five or more rising edges of ``core_clk`` (section 10) before ``apb_rst_n``
is released, because until the core reset has acted its ``STATUS`` bits
hold unknown values that can arrive as events. Software writes 0xBC to
``IRQ_PENDING`` before it first sets ``IRQ_ENABLE``.

Where requests meet on the interrupt registers, the outcome is the
following.

============================================  ====================================================================
Case                                          Outcome
============================================  ====================================================================
An arrival and a write of 1 to the same       The bit is set after that edge, so no event is lost
pending bit at one edge
An arrival at the edge of an ``IRQ_ENABLE``   The pending bit is set, and ``apb_irq`` follows the new enable at
write                                         the next edge
A write that clears the last enabled pending  ``apb_irq`` falls at the ``apb_clk`` edge that completes the
bit, or disables it                           transfer
Events of several sources in one core cycle   Each sets its own bit. Their arrivals can be one cycle apart
A read whose setup cycle ends at the arrival  The read returns the bit clear. A read whose setup cycle ends after
                                              the arrival returns it set
An event during an APB reset, or less than    Not recorded. The ``STATUS`` bit still shows the condition
one ``apb_clk`` cycle after ``apb_rst_n``
rises
An event one to three ``apb_clk`` cycles      Recorded or not, as the synchronizers resolve
after ``apb_rst_n`` rises
An event three or more ``apb_clk`` cycles     Recorded
after ``apb_rst_n`` rises
An event that occurred before a core reset    Recorded as usual, because the core reset does not clear the
                                              crossing
Core reset alone                              No event, because the ``STATUS`` bits fall and only rising edges
                                              count
Access in the first cycle after an APB reset  Completes normally after the reset has been released (section 9),
ends                                          reads zero and takes a write
Access in the first cycle after a core reset  Completes normally without wait states, as during the reset
ends
============================================  ====================================================================

Each reset has the following effect on the interrupt.

*APB reset.* Two cycles after the pin falls (at the third rising edge of
``apb_clk`` after it, as for every APB register), ``IRQ_ENABLE``,
``IRQ_PENDING`` and the ``apb_irq`` register are cleared together with
the other APB registers, and they stay clear while the reset lasts.
Events are discarded from then until one to three ``apb_clk`` cycles
after the pin rises, as the table above gives.

*Core reset.* ``IRQ_ENABLE``, ``IRQ_PENDING`` and ``apb_irq`` keep their
values. The ``STATUS`` bits return to zero without raising events.

13 Revision
===========

Release 1.4 adds the read-only register ``REVISION`` at 0x0FC, so that
software can tell builds apart. ``ID`` stays 0x55535644 in every release.
Releases 1.0 to 1.3 do not map 0x0FC, and a read there ends with
``apb_pslverr`` and returns zero, which marks a release before 1.4.

The fields of ``REVISION`` are listed in the following table.

=====  ==================  =====  =====  =====  =========================================
Bits   Field               1.4    1.4.1  1.5    Meaning
=====  ==================  =====  =====  =====  =========================================
7:0    All-layer revision  0x14   0x14   0x15   Set in the RTL of each release
11:8   Metal revision      0      1      0      Set by a metal-only ECO, 1 for the first,
                                                up to 15
31:12  .                   0      0      0      Zero
=====  ==================  =====  =====  =====  =========================================

A read returns 0x0000_0014 in 1.4, 0x0000_0114 in 1.4.1 and 0x0000_0015 in
1.5. A build laid out from the RTL reads 0 in the metal revision, and each
metal-only ECO that changes the design's function raises it by one. Release
1.4.1 is the first such ECO. It adds ``STATUS.INVALID`` (section 5) and
keeps the base layers of 1.4, and so its all-layer revision. Release 1.5 is
laid out anew from the 1.4.1 RTL with two fixes, so its metal revision is 0
again.

``REVISION`` is an APB-domain register. A read completes without wait
states, whatever the core's state, so it can be made while the core is in
reset. A write ends with ``apb_pslverr`` and has no effect, as for any
read-only register. The register has no storage, so neither reset changes
its value. A transfer that an APB reset holds completes after the reset,
as section 9 gives.
