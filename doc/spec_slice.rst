4 Rotation slice
================

The rotation slice (``svd_slice``) stores 16 rows of U and 8 rows of V and
applies every rotation on the chain to the rows that it owns. U row r and
V row r belong to the slice whose index is r mod 8, at local row r div 8.
Every 24-bit entry carries a 6-bit SEC-DED code, and one 64-bit word holds
the two entries of a column pair. The slice is hardened once and placed
eight times, so it takes no parameters. Its sizes come from
``rtl/ulithi_svd_cfg.vh``.

The slice is built from the following units.

===================  =============================================================
Unit                 Function
===================  =============================================================
``chain_stage``      Chain input and output registers, beat decode, configuration,
                     DATA insertion, STATUS and ECC fields
``upd_ctrl``         Rotation queue, row sequencing, READ sequencing, hazard
                     interlock, stage control
``bank_port`` (x2)   I and W registers, same-word forward, per-macro read
                     registers of one bank
``dec_stage``        Entry select, ECC decode and correction, error counts
``rotator``          Booth digits of c and s, partial products, final add
``merge_stage``      Saturation, ECC encode, word merge and write mask
``mem_collar`` (x6)  BIST muxes, scan bypass, comparator of one macro
``mbist_seq``        BIST sequencer of all six macros
``sram_2p_128x64``   Wrapper of one ``fakeregfile_128x64`` macro
===================  =============================================================

4.1 Ports
---------

All ports are on ``core_clk``, except the scan ports in shift mode.

=====================  ==========  =====  ================================================
Port                   Direction   Width  Function
=====================  ==========  =====  ================================================
``core_clk``           in          1      Core clock, 850 MHz
``core_rst_n``         in          1      Synchronous reset, active low, from the top's
                                          reset pipeline
``test_mode``          in          1      Scan test, static
``scan_en``            in          1      Scan shift enable, also opens every clock gate
``bist_mode``          in          1      BIST owns the macro pins, static
``scan_in``            in          8      Scan chain inputs
``scan_out``           out         8      Scan chain outputs (zero in the RTL, chains
                                          are stitched after placement)
``chain_in_valid``     in          1      Beat valid
``chain_in_op``        in          3      Beat opcode
``chain_in_data``      in          64     Beat payload
``chain_out_valid``    out         1      Beat valid
``chain_out_op``       out         3      Beat opcode
``chain_out_data``     out         64     Beat payload
=====================  ==========  =====  ================================================

4.2 Chain beats
---------------

A beat is taken in every cycle in which ``chain_in_valid`` is high, and the
chain never stalls. Every beat leaves on ``chain_out`` exactly two cycles
after it enters: it is held in the input register at the west edge in the
first cycle and in the output register at the east edge in the second. A
beat that enters in cycle t is therefore seen on ``chain_out`` in cycle
t + 2. The only beats that the slice creates are the DATA beats of a READ
(section 4.11).

The beats and the slice's action on them are the following. Fields not
named are zero when sent by the head.

==========  ==  =====================================  ===========================================
Beat        Op  Fields                                 Action and output
==========  ==  =====================================  ===========================================
CFG         0   [7:0] m (1 to 128), [14:8] n (1 to     Stores m, n and index [17:15] as its own.
                64), [18:15] slice index               Forwards the beat with [18:15] + 1 (mod 16)
LOAD        1   [23:0] entry 2p, [47:24] entry 2p+1,   The owner encodes both entries and writes
                [52:48] pair p, [59:53] row r, [60] V  them (section 4.10). Forwarded unchanged
                (1 V, 0 U), [62:61] inject
ROT         2   [23:0] c, [47:24] s, [53:48] k,        Queued by every slice, applied to the rows
                [54] V (1 right rotation on V, 0 left  that it owns (sections 4.5 to 4.7).
                rotation on U), [55] first step of a   Forwarded unchanged
                sweep (ignored)
READ        3   [59:53] row r, [60] V                  The owner fills the slots behind it with
                                                       DATA beats (section 4.11). Forwarded
                                                       unchanged
DATA        4   any                                    Forwarded unchanged
BIST        5   none                                   Starts the slice's BIST in BIST mode
                                                       (section 4.13). Forwarded unchanged
STATUS      6   [47:0] fail bits, [63] done            Section 4.12
ECC         7   [15:0] corrected, [31:16]              Section 4.12
                uncorrectable
==========  ==  =====================================  ===========================================

The configuration holds until the next CFG beat. Before the first CFG
after reset the slice has index 0 and owns no rows, so ROT beats are taken
and dropped, LOAD beats of rows with r mod 8 = 0 are written, and a READ of
such a row gives one DATA beat.

4.3 Storage
-----------

Column pair p holds columns 2p and 2p+1 in one word with the following
layout. Each codeword has its entry in bits 23:0 and its check bits in
bits 29:24.

=======  ======================================
Bits     Content
=======  ======================================
29:0     Codeword of entry 2p (column 2p)
59:30    Codeword of entry 2p+1 (column 2p+1)
63:60    Zero
=======  ======================================

Even pairs are held in bank 0 and odd pairs in bank 1. Each bank has three
two-port 128 x 64 macros with a per-bit write mask. The local macro numbers
are used in STATUS beats and in the BIST macro map.

=====  ====  ======================  ==================================
Macro  Bank  Rows                    Instance
=====  ====  ======================  ==================================
0      0     U local rows 0 to 7     ``u_bank0.g_macro[0].u_ram``
1      0     U local rows 8 to 15    ``u_bank0.g_macro[1].u_ram``
2      0     V local rows 0 to 7     ``u_bank0.g_macro[2].u_ram``
3      1     U local rows 0 to 7     ``u_bank1.g_macro[0].u_ram``
4      1     U local rows 8 to 15    ``u_bank1.g_macro[1].u_ram``
5      1     V local rows 0 to 7     ``u_bank1.g_macro[2].u_ram``
=====  ====  ======================  ==================================

Pair p of local row l is held in bank p mod 2 at address
(l mod 8) x 16 + p div 2. A write mask bit of 1 writes its data bit.

4.4 Pipeline
------------

A row update reads one word (k even) or one word in each bank (k odd),
rotates the two entries and writes the result back six cycles after the
read. The stages are the following.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
S      Issue: queue head, row select, interlock, read address (``upd_ctrl``)
I      Address register to the macro pins through the collar mux only
M      Macro access, scan bypass mux, forward mux, per-macro read register
D      Macro select, entry select, ECC decode and correction, Booth digits of c, s
X1     Partial products and carry-save compression
X2     Final add with rounding
E      Saturation, ECC encode, word merge, write mask
W      Write data, mask and address register to the macro pins through the collar
       mux
=====  ===========================================================================

The first row of a ROT beat that enters ``chain_in`` in cycle t, with the
queue empty, passes the stages in these cycles. Row j of the beat follows j
cycles later unless the interlock holds it.

==========================  =========
Event                       Cycle
==========================  =========
Input register              t + 1
S                           t + 2
I (read)                    t + 3
M, D, X1, X2, E             t + 4 to t + 8
W (write)                   t + 9
New word readable from      t + 10
==========================  =========

The read-to-write-back latency is six cycles (I to W). The memory read
cycle holds the macro access, the collar's bypass mux and the forward mux
before the read register.

4.5 Update sequencing
---------------------

Every slice queues every ROT beat in a four-entry queue. The beat is
written into the queue at the end of its input-register cycle. Rows are
issued from the oldest beat, one row update per cycle, in ascending local
row order. A U beat updates local rows l with 8 l + index < m, and a V
beat local rows l with 8 l + index < n. A beat without a row in this slice
leaves the queue in one cycle without issuing.

A queue entry stays allocated until the last row of its beat has passed
the D stage, where c and s are read from it. A ROT beat that arrives while
four entries are allocated is lost. The queue cannot overflow when the two
ROT beats of a step enter back to back and the first beats of consecutive
steps are at least max(R, 6) cycles apart, where R is the slice's row
updates per step (its U rows plus its V rows, 24 at m = 128 and n = 64).
The chase's own step of about 42 cycles meets this in every case.

4.6 Interlock and forward
-------------------------

A row update may read a word that an earlier update still has to write,
because consecutive chase steps share a column. The interlock in
``upd_ctrl`` compares the words of the row at the queue head (same V or U,
same local row, same column pair) with every write-back in stages I to X2
during its S cycle. While one matches, the issue is held, so the row never
reads in a cycle in which its word has a write in stages M to E. The row
issues in the S cycle in which the write reaches E, so its I cycle is the
write's W cycle.

In that cycle the macro sees a read and a write of the same word, and its
read data is undefined. ``bank_port`` compares the I-stage read and the
W-stage write of each macro. On a match it keeps the written word, and in
the next cycle (M) the read register takes that word instead of the macro
data. The forwarded word is the whole word that the update wrote: the new
codewords under the mask and, for odd k, the untouched half exactly as the
writing update read it. A write that ECC cancelled (section 4.9) is not
forwarded, and the read takes the macro data, which then holds the old
word. Held issues delay later rows but change no result.

4.7 Rotation arithmetic
-----------------------

For each owned row, with x in column k and y in column k+1 (k + 1 < n),
the slice computes

* x' = sat(floor((c x + s y + 2^21) / 2^22)),
* y' = sat(floor((c y - s x + 2^21) / 2^22)),

where c, s, x and y are 24-bit two's complement values in Q1.22 (1.0 is
0x400000), the products and sums are exact, the division rounds half up
and sat() saturates to the range -2^23 to 2^23 - 1. The Python function
``rotate`` in ``model/slice_arith.py`` gives the same results bit for bit.

For even k, x and y are the two entries of pair k/2. For odd k, x is the
upper entry of pair (k-1)/2 and y the lower entry of pair (k+1)/2, in the
other bank, and each of the two words is written with a half mask.

4.8 SEC-DED code
----------------

Each entry is coded by a (30,24) Hsiao code. Check bit j (codeword bit
24 + j) is the XOR of the data bits in the following table. Every data bit
has a column of weight 3 or 5, and every column is different.

=========  ========  ==========  =============================================
Check bit  Code bit  Data mask   Data bits
=========  ========  ==========  =============================================
c0         24        0xE12CB7    0 1 2 4 5 7 10 11 13 16 21 22 23
c1         25        0xD2555B    0 1 3 4 6 8 10 12 14 17 20 22 23
c2         26        0xB49A6D    0 2 3 5 6 9 11 12 15 18 20 21 23
c3         27        0x78E38E    1 2 3 7 8 9 13 14 15 19 20 21 22
c4         28        0xFF03F0    4 5 6 7 8 9 16 17 18 19 20 21 22 23
c5         29        0xFFFC00    10 to 23
=========  ========  ==========  =============================================

The syndrome is the stored check bits XOR the check bits of the stored
data. The decoder gives one of three results.

=================================================  ================  =====================
Syndrome                                           Result            Entry given
=================================================  ================  =====================
Zero                                               Clean             Stored data
Equal to the column of a data bit                  Corrected         Data with that bit
                                                                     inverted
Weight 1 (check bit error)                         Corrected         Stored data
Any other                                          Uncorrectable     Stored data bits
=================================================  ================  =====================

4.9 Error counts and write cancel
---------------------------------

The slice keeps two 16-bit counts, corrected and uncorrectable. They start
at zero after reset, saturate at 0xFFFF and are never cleared otherwise.
Every decode of an entry that is used counts once: both entries of a row
update, and on a READ entry 2p and, where 2p + 1 < n, entry 2p+1. The
half that an odd-k update leaves is not decoded. A decode in the D stage in
cycle d is included in every ECC beat that enters ``chain_in`` in cycle
d + 1 or later.

A corrected entry is used as corrected, so a row update writes it back
corrected and re-encoded. When either entry of a row update is
uncorrectable, both writes of that update (one word for even k, two for
odd k) are cancelled. The bad entry then stays in memory, still
detectable, and its neighbour keeps its old value. Other rows of the same
ROT beat are updated as usual.

4.10 LOAD
---------

A LOAD beat is taken by the slice that owns row r. In its input-register
cycle (t + 1 for a LOAD entering in cycle t) both entries are encoded, and
the word {4'b0, code(2p+1), code(2p)} is written in cycle t + 2 with a full
mask, into bank p mod 2 of the macro and address of section 4.3. The word
is readable from cycle t + 3. The inject field then alters the codeword of
entry 2p as follows.

======  ===========================================
Inject  Effect on codeword of entry 2p
======  ===========================================
0       None
1       Bit 0 inverted (a single error)
2       Bits 0 and 1 inverted (an uncorrectable error)
3       Bit 0 and bit 1 inverted, as for 2
======  ===========================================

4.11 READ and fill timing
-------------------------

A READ beat is taken by the slice that owns row r. It fills the ceil(n/2)
slots that start four slots behind the READ with one DATA beat for each
column pair p in ascending order. For a READ that enters ``chain_in`` in
cycle t, the READ leaves in cycle t + 2 and the DATA beat of pair p leaves
in cycle t + 6 + p. The DATA payload is the following.

=======  ===================================================================
Bits     Content
=======  ===================================================================
23:0     Entry 2p, corrected (the stored data bits when uncorrectable)
47:24    Entry 2p+1, decoded alike, or zero when 2p + 1 = n
63:48    Zero
=======  ===================================================================

The pair p word is read in cycle t + 2 + p (I), so the fill takes the word
as it stands then. A READ does not write back corrected entries.

4.12 STATUS and ECC beats
-------------------------

A STATUS beat is built by position, so it needs no CFG. The slice shifts
the incoming fail field by its six macros and inserts its own fail bits at
the low end.

=======  ================================================================
Bits     Output
=======  ================================================================
47:0     (in[47:0] << 6) | own_fail[5:0], bit j for local macro j
62:48    Zero
63       in[63] & own_done
=======  ================================================================

own_done is 1 when the slice's BIST has finished since the last BIST beat,
and 0 after reset until a run finishes. own_fail is the sticky fail bit of
each collar, cleared at the start of a run and by reset.

An ECC beat adds the slice's own counts with saturation.

=======  ================================================================
Bits     Output
=======  ================================================================
15:0     min(in[15:0] + corrected, 0xFFFF)
31:16    min(in[31:16] + uncorrectable, 0xFFFF)
63:32    in[63:32]
=======  ================================================================

4.13 BIST
---------

A BIST beat starts the slice's sequencer (``mbist_seq``) when
``bist_mode`` is 1, and is ignored otherwise. It tests all six macros at
once at the core clock. The sequencer writes on the write port and reads
on the read port. In a step it reads word a(i) and writes word a(i - 1),
so the two ports never meet on one word. Each element has 129 steps, the
last one without a read. A read result reaches the collar's comparator two
cycles after the read.

The sequence has 18 elements. Data patterns are 0, 1 (all ones), E (even
bits set, 0x5555...) and O (odd bits set, 0xAAAA...). Elements 0 to 4 are
March C- on solid data, elements 5 to 10 March C- on stripes, with the
final read of each background merged into the next write, and elements
11 to 17 the write-mask pass, in which every bit is once written through
the mask to each value and once kept against a masked-off write of the
opposite value.

=======  =========  ========  =======  ====  =========
Element  Direction  Read      Write    Mask  Memory
=======  =========  ========  =======  ====  =========
0        up                   0        all   0
1        up         0         1        all   1
2        up         1         0        all   0
3        down       0         1        all   1
4        down       1         0        all   0
5        up         0         E        all   E
6        up         E         O        all   O
7        up         O         E        all   E
8        down       E         O        all   O
9        down       O         E        all   E
10       up         E         0        all   0
11       up         0         1        E     E
12       up         E         0        O     E
13       up         E         1        O     1
14       up         1         0        E     O
15       up         O         1        O     O
16       up         O         0        O     0
17       up         0                        0
=======  =========  ========  =======  ====  =========

A run takes 18 x 129 + 6 = 2,328 cycles. For a BIST beat that enters
``chain_in`` in cycle t, done is reported by STATUS beats that enter in
cycle t + 2,327 or later, with the final fail bits. The top reuses the
sequencer with 64 words, where a run takes 18 x 65 + 6 = 1,176 cycles.

Each macro has a collar (``mem_collar``). When ``bist_mode`` is 1 the
collar gives the macro's address, enable, data and mask pins to the BIST
bus, and otherwise to the slice. When ``test_mode`` is 1 the collar
replaces the macro's read data with its write data, so that the read
registers capture known values in scan test. The comparator sets the
sticky fail bit when a checked read register differs from the expected
word. An assertion in the collar, outside synthesis, fails when BIST
reads and writes one word in the same cycle.

4.14 Resets, clocks and test
----------------------------

``core_rst_n`` is synchronous. A cycle with ``core_rst_n`` low drops the
beats in the input and output registers, so the beats that enter in that
cycle and in the cycle before it are lost and ``chain_out_valid`` is low
in the following cycle. It empties the queue and the pipeline, stops READ
fills and a BIST run, and clears the configuration (index 0, no rows), the
ECC counts and the BIST done and fail bits. The macros keep their contents,
but a row whose update was in flight may hold a partial result. A beat in
the first cycle after reset is taken normally.

Only control registers are reset. Data registers (pipeline data, queue
entries, read registers) are loaded through kit clock gates behind
``clk_gate``, which are open during reset and while ``scan_en`` is 1. The
chain input register is loaded every cycle, so that no clock gate enable
comes from a port.

4.15 Rules for the chain head
-----------------------------

The slice relies on the head for the following. The outcome when a rule is
broken is given for each.

* ROT spacing as in section 4.5. A beat beyond four allocated entries is
  lost.
* No LOAD while a ROT beat is queued or a row update is in flight. A LOAD
  that meets an update in the E stage is lost, and an update may use the
  word as it was before the LOAD.
* No READ before every row update has been written. A READ that enters
  ``chain_in`` in cycle t reads pair p in cycle t + 2 + p, and a write in
  that cycle is forwarded, so the head may send it when the last update's
  W cycle is no later than t + 2.
* The four slots behind a READ and its ceil(n/2) fill slots are left
  empty, and the fill windows of two READs do not overlap. A beat in a
  fill slot is replaced by the DATA beat.
* No CFG while a row update or a fill is in progress.
* No LOAD, ROT or READ while ``bist_mode`` is 1, because the macros belong
  to BIST then.
