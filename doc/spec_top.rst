5 Top level
===========

The top (``ulithi_svd``) holds the chase engine and the two ends of the
chain. ``axis_rx`` unpacks the input stream at the west end, ``chain_src``
merges every beat that enters slice 0, and ``axis_tx`` takes the result
from slice 7 at the east end and sends it on ``m_axis``. The APB registers
live in the ``apb_clk`` domain, and every access to a core register passes
``cfg_cdc``. The top's own core logic and the slices leave reset in the
same cycle.

The top contains the following units besides the chase engine and the
slices.

==================  ===============================================================
Unit                Function
==================  ===============================================================
``axis_rx``         Input stream, part counters, B words, LOAD payloads, start
``chain_src``       Chain head: beat scheduler, LOAD queue, credits, STEP_MAX,
                    CYCLES
``axis_tx``         Chain tail: result counters, sign negation, output FIFO,
                    ``m_axis``, STATUS and ECC beats
``apb_regs``        APB3 slave and the APB-domain registers
``cfg_cdc``         Every crossing between ``apb_clk`` and ``core_clk``
``core_regs``       Commit, problem settings, STATUS, ECC_COUNT, core read data
``mbist_ctrl``      BIST manager with the top macro's ``mbist_seq``
``core_rst_pipe``   Core reset fan-out
``gated_fifo``      FIFO with clock-gated storage, used at both chain ends
``sat_negate``      Saturating negation of one Q1.22 entry
==================  ===============================================================

5.1 Clock roots and reset pipeline
----------------------------------

``core_clk`` and ``apb_clk`` each pass a ``clk_mux`` that selects
``test_clk`` when ``test_mode`` is high. Every flop of the block sits behind
one of these two roots.

``core_rst_n`` passes ``rst_sync`` in the core domain and then
``core_rst_pipe``. Its first stage is a single flop next to the
synchronizer. Its second stage has one flop for each slice and one each
for the top's west end (chase engine, ``bd_ram``, ``axis_rx``,
``chain_src``), middle (``cfg_cdc``, ``core_regs``, ``mbist_ctrl``) and
east end (``axis_tx``), all loaded from the first stage. Every core flop
therefore enters and leaves reset in the same cycle, four ``core_clk``
cycles after the pin. ``apb_rst_n`` passes ``rst_sync`` in the APB domain
and reaches the APB logic two ``apb_clk`` cycles after the pin. In scan
test ``rst_sync`` passes the pin straight through.

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the ``core_rst_n``
pin itself, so both streams close as soon as the pin falls, before the
core logic has entered reset.

5.2 Input stream
----------------

``axis_rx`` counts beats from the committed m and n, with part, row and pair
counters that advance on every accepted beat. ``s_axis_tready`` is a
register. It rises when a commit is armed (section 5.7), no problem runs,
``bist_mode`` is low and the LOAD queue has room, and it stays high while
beats of the problem remain and the queue has room. It falls after the last
beat of the V part.

An accepted beat is registered with its part, row and pair, and one cycle
later it is turned into one of the following words.

==========  ============================  ==============================================
Part        Destination                   Contents
==========  ============================  ==============================================
B           ``chase_ctrl`` bd_load port   Word i = {e_i, d_i}, with e_(n-1) set to zero
U, V        LOAD queue of ``chain_src``   LOAD payload of section 7 of the interface
                                          specification, the upper entry zero in the
                                          last pair of a row for odd n
==========  ============================  ==============================================

The inject field is 1 or 2 when ``INJECT0`` (checked first) or ``INJECT1``
is enabled and names the word's pair, row and part, as its ``DOUBLE`` bit
says, and 0 otherwise. A ``tlast`` that differs from the count on any beat
sets ``STATUS.FRAME_ERR``, and the count still governs.

Once the last beat has been accepted, its words have left ``axis_rx`` and
the LOAD queue is empty, ``axis_rx`` sends the start pulse to the chase
engine. Every LOAD beat has then been sent.

5.3 Chain head
--------------

``chain_src`` places at most one beat in each cycle into the head register,
which drives slice 0's chain input. It chooses by fixed priority among the
beats that are ready, as the following table gives.

========  ==========  ===================================================================
Priority  Beat        Ready when
========  ==========  ===================================================================
1         CFG         A problem has taken its first input beat (once per problem)
2         ROT         ``chase_ctrl`` offers one and the spacing of its kind has elapsed
3         BIST        ``mbist_ctrl`` asked for one
3         STATUS      ``mbist_ctrl`` asked for one and no BIST beat waits
3         ECC         ``CTRL.ECC_POLL`` asked for one and no BIST or STATUS beat waits
4         LOAD        The LOAD queue is not empty
5         DATA        ``chase_ctrl`` offers a singular-value word and a credit is free
6         READ        Unload has begun, the drain has elapsed, ceil(n/2) credits are
                      free and ceil(n/2) cycles have passed since the previous READ
7         ECC         The last READ has been sent and no fill slot is still ahead
========  ==========  ===================================================================

No beat of any kind is placed in a slot that a READ has left for its row.

*CFG.* The data holds the committed m in bits 7:0, n in bits 14:8 and slice
index 0.

*LOAD.* Payloads from ``axis_rx`` wait in an 8-entry queue. The queue
reports room while it holds three entries or fewer, because up to five
beats accepted before ``s_axis_tready`` falls can still arrive.

*ROT.* V beats (bit 54 set) and U beats are spaced separately. A beat of
either kind leaves no sooner than S cycles after the previous beat of the
same kind, with S = ceil(m/8) + ceil(n/8), one step's update count in
slice 0. S is at most 24.

*Singular values.* Each DATA beat takes one credit.

*Drain.* Every LOAD and ROT beat restarts a drain of S + 24 cycles, 24
cycles being the margin for the slice pipeline. The first READ waits for
the drain and for the chase engine's done pulse, which comes after its last
singular-value beat.

*READ.* One READ is sent for each U row 0 to m-1 and then for each V row
0 to n-1, with the row in bits 59:53 and V in bit 60. A READ sent in slot t
takes ceil(n/2) credits and leaves slots t+4 to t+3+ceil(n/2) empty for the
owner's DATA beats. The next READ waits at least ceil(n/2) cycles and for
its own slot to be free.

*ECC.* After the last READ, an ECC beat with zero counts is sent once all
fill slots have passed. A pending ``ECC_POLL`` beat sent then serves as
this beat too.

*Credits.* The counter starts at 32, the output FIFO depth, and rises by one
for every word that leaves ``m_axis``. Since every word enters the FIFO
against a credit taken at the head, the FIFO never overflows and the chase
never waits for the output.

``chain_src`` also measures two figures. ``STEP_MAX`` is the longest
interval, in cycles, between two consecutive V ROT beats of one sweep
(bit 55 starts a sweep and its interval is not counted), saturating at
65535. It is cleared when a problem takes its first beat. ``CYCLES`` is the
number of ``core_clk`` edges from the edge that takes a problem's first
input beat to the edge that takes its last output beat, and it is stored
when the problem has ended.

5.4 Chain tail and output stream
--------------------------------

``axis_tx`` registers the beats that leave slice 7. A CFG beat reloads m
and n and clears the result counters, so the tail needs no other wiring for
the problem size. DATA beats pass two further registers, in which the
following happens.

* The part, row and pair counters mark the last beat of the singular
  values, of U and of V, which sets ``tlast``.
* In the V part, each entry of pair p whose column (2p or 2p+1) has its bit
  set in the chase engine's sign vector is negated with saturation, so that
  0x800000 becomes 0x7FFFFF. Bits 63:48 pass unchanged.

The words then enter a 32-word FIFO whose storage words are clock-gated
registers, and an output register drives ``m_axis``. Every word that
leaves ``m_axis`` returns one credit to the head, one cycle later, and
passes one more register at the head.

STATUS beats go to ``mbist_ctrl`` and ECC beats to the ``ECC_COUNT``
register. A problem ends when its last output word has left and an ECC beat
has arrived after its last DATA beat. The end clears ``STATUS.BUSY``, sets
``STATUS.DONE`` and sets ``STATUS.UNCORR`` when the uncorrectable count has
risen since the problem took its first beat.

5.5 APB register block
----------------------

``apb_regs`` decides a transfer on the first cycle in which ``apb_psel`` is
high, which is the setup phase, and registers ``apb_pready``,
``apb_pslverr`` and ``apb_prdata``. A transfer to an APB-domain register or
one that is refused completes in the first access cycle, with no wait
state. A transfer to a core register starts a request in ``cfg_cdc`` and
completes when its acknowledge returns, after four to six wait states.
A transfer that is still held when an APB reset ends is decided again and
completes normally.

Writes are checked against the ranges in the following table. A refused
write has no effect, and a refused read returns zero.

================  ==========================================================
Register          Write accepted when
================  ==========================================================
``M``             1 to 128
``N``             1 to 64
``SWEEP_LIMIT``   Bits 31:16 are zero
``TOL``           Always
``INJECT0/1``     Bits 31:15 are zero
``CTRL``          Bits 31:3 are zero and at most one of bits 2:0 is set
================  ==========================================================

An address above 0x038, in bits 11:6, or not word aligned is unmapped.
Writes to ``ID`` and to the read-only core registers are refused. A read
of ``CTRL`` returns zero through the core path, and a ``CTRL`` write of
zero has no effect. The refusals that depend on core state (a second
commit, ``COMMIT`` with ``bist_mode`` high, ``BIST_START`` with
``bist_mode`` low or while a problem or BIST runs) are decided in
``core_regs``.

5.6 Clock-domain crossings
--------------------------

Every signal that crosses between ``apb_clk`` and ``core_clk`` passes
``cfg_cdc``, as the following table lists.

==============================  ============  ==============================================
Signal                          Direction     Method
==============================  ============  ==============================================
Request                         APB to core   ``sync_2ff``
Acknowledge                     core to APB   ``sync_2ff``
Register select, write, command APB to core   Held by the APB side while the request is
and the six settings                          high, sampled after the synchronized request
Read data and error             core to APB   Held in the core while the acknowledge is
                                              high, sampled after the synchronized
                                              acknowledge
Core reset state                core to APB   ``sync_2ff`` of the core logic's reset
APB reset state                 APB to core   ``sync_2ff`` of the APB logic's reset
``bist_done``                   core to APB   ``sync_2ff``
``bist_fail``                   core to APB   Sampled on the synchronized rising edge of
                                              ``bist_done``
==============================  ============  ==============================================

The handshake has four phases and one request in flight. The APB side
raises the request only after the previous acknowledge has fallen. The core
side executes a request on the rising edge of its synchronized copy, returns
the response one cycle later and raises the acknowledge, and drops the
acknowledge when the request falls. An APB reset drops the request, which
never starts an access.

While the core is in reset, its acknowledge follows the request with the
error set, so an access that meets a core reset ends with ``apb_pslverr``
and never waits. A request that the core saw during its reset is never
executed after it. An access that starts while the synchronized core reset
state shows a reset is refused at once without a request.

``bist_done`` and ``bist_fail`` are registered in the APB domain. Both are
low during an APB reset and show the BIST state again within three
``apb_clk`` cycles after the pin rises.

5.7 Core registers and commit
-----------------------------

``core_regs`` executes the core-domain accesses. ``CTRL.COMMIT`` copies
the six settings from the APB registers into pending registers and sets
``STATUS.COMMIT_PENDING``. The commit is armed three cycles later, and only
an armed commit opens ``s_axis_tready``. While the APB reset state shows a
reset, the pending commit is cancelled. Because a commit captured while an
APB reset changes the settings is cancelled before it is armed, a problem
never starts with settings that were not committed.

The current problem's settings follow the pending ones while no problem
runs and are frozen from the cycle after the first input beat, so software
can commit the next problem at any time after that beat. ``ECC_COUNT``
takes the counts of every ECC beat that reaches the tail.

5.8 BIST management
-------------------

``CTRL.BIST_START`` clears the 49 results, the timeout and ``BIST_DONE``,
sets ``BIST_BUSY``, asks ``chain_src`` for one BIST beat and starts the top
macro's ``mbist_seq``, whose bus drives ``bd_ram``'s BIST port. Every 256
cycles after that, ``mbist_ctrl`` asks for one STATUS beat. Each STATUS
beat that returns to the tail stores its 48 fail bits and its done bit.

The run ends when a returned done bit is set and the top sequencer has
finished, or after 20,000 cycles. At the end the results, ``BIST_DONE``
and ``BIST_FAIL`` are set together. The fail bits are mapped from their
position in the STATUS field to macro numbers as the following table gives.

==================  ====================  ====================================
Source              STATUS bits           Result bits (macro numbers)
==================  ====================  ====================================
Slice s, macro j    6(7 - s) + j          6s + j
Top macro           ``bd_ram`` b_fail     48
Timeout             .                     ``BIST_TIMEOUT``, and ``BIST_FAIL``
==================  ====================  ====================================

``BIST_FAIL`` is the OR of the 49 result bits and the timeout. A timeout
stores the fail bits of the last STATUS beat that returned.

5.9 Resets
----------

Each reset can be asserted alone, with the following outcome at the top.

===================  ===========================================================
Reset                Outcome
===================  ===========================================================
``core_rst_n``       ``s_axis_tready`` and ``m_axis_tvalid`` fall with the pin.
                     Four cycles later the chain ends, the LOAD queue, the
                     output FIFO, the credits, the pending commit, the problem
                     status, ``ECC_COUNT``, ``STEP_MAX``, ``CYCLES`` and the
                     BIST results are cleared with every slice. Core register
                     accesses end with ``apb_pslverr``. The APB registers keep
                     their values.
``apb_rst_n``        Two cycles after the pin the APB registers return to their
                     reset values, ``apb_pready`` is held low, and the BIST pins
                     are low. The core cancels a commit that has not met its
                     first beat, and a running problem finishes with its own
                     settings.
===================  ===========================================================
