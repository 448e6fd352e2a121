==================================
Ulithi-SVD design review findings
==================================

1 Findings
==========

The plan was reviewed against the block specification before design work
started, by reviewers who had no part in it. Each finding below was shown
with a failing case and is fixed in the specification. The last column
names the bench run or flow run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) in the top bench (``ulithi_svd_tb``) or the
slice bench (``svd_slice_tb``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - m = n = 2, U = V = I, d = (1, 1), e = 1: with x' = c x - s y the
       slice applies G transposed and U B' V^T is no longer the input
       product, while a model with the same sign error agrees.
     - high
     - Slice computes x' = c x + s y, y' = c y - s x. The model checks U S
       V^T against the input product and the orthogonality of U and V.
     - Top ``special`` (case rot2x2), ``workload`` with the model's
       mathematical checks
   * - 2
     - n = 2, d = (-2, 1), e = 0: column 0 of V must be negated, and no
       plane rotation can negate one column.
     - high
     - n-bit sign vector after convergence, singular values returned as
       abs(d), and the output stage negates V's flagged columns.
     - Top ``special`` (case neg_sign)
   * - 3
     - A converging problem scaled by 2^-33 underflows q^2, and by 2^33
       overflows q^2 + w^2, corrupting U.
     - high
     - Each pair is scaled by 2^-E (E the larger exponent) before squaring.
     - Top ``special`` (cases scale_lo and scale_hi at 2^-60 and 2^60)
   * - 4
     - BIST right after reset, before any CFG: every slice has index 0, so
       a fault in slice 5 reads as slice 0.
     - high
     - STATUS is built by position: each slice shifts the field by its
       macro count and inserts its own bits.
     - Top ``bist_fault``
   * - 5
     - Unload at n = 64: the owner's first word needs the I, M and D stages,
       so the two beats right behind READ go out empty and tlast is never
       reached.
     - high
     - Fixed fill offset of 4 slots after READ, left empty by the head.
     - Slice unload runs at n = 2, 3 and 64; top ``small`` (case m1_n2)
   * - 6
     - The top macro (8.36 x 28 um, pins on a 28 um edge on M4) overran a
       20 um strip, and turning it puts M4 pins across M4's direction.
     - high
     - 32 um strip, macro upright in MY with pins facing the chase engine,
       outline re-derived.
     - Top floorplan and placement run; top sign-off, run 17
   * - 7
     - Chain ports with a 0.0 minimum on both sides and 20 ps between slice
       clock pins give about -11 ps of hold on 68 bits x 7 hops, with no
       room for repair in hard channels.
     - high
     - Slice output budget minimum of -0.035 ns, and soft blockages in the
       channels.
     - Slice budgets in the slice's sign-off configuration; flat hold at
       FF on the hop paths (flat timing script, run 18: worst hop +0.104 ns
       at FF, +0.202 ns at SS)
   * - 8
     - A double error in U row 5, column 10: the rotator builds both new
       entries from the bad value and E writes them with valid check bits,
       so the error spreads undetected.
     - high
     - An uncorrectable decode cancels the row update's writes and raises
       the uncorrectable count.
     - Top ``ecc`` (case ecc_double); slice ECC run
   * - 9
     - The zero-shift step with the left rotation chained on the right
       one's outputs takes 15L + 2 = 62 cycles at L = 4.
     - medium
     - The left angle comes from the unscaled pair, 9L + 2 cycles.
     - Top ``special`` (case zero_shift)
   * - 10
     - BIST done and fail set in one core cycle and synchronized apart show
       done without fail for one apb_clk cycle.
     - medium
     - bist_done is synchronized alone and bist_fail is captured on its
       synchronized edge.
     - Top ``bist_fault``; the crossing is listed in the top's sign-off
       configuration
   * - 11
     - Single errors in two slices before one STATUS beat read as a count
       of 1 through an OR.
     - medium
     - An ECC beat in which every slice adds its saturating counts.
     - Top ``ecc`` (case ecc_single)
   * - 12
     - A step's span from its first FMA operation to the last row write in
       slice 7 is about 80 cycles against a 64-cycle bound.
     - medium
     - The bound is the interval between the first ROT beats of
       consecutive steps. The span is stated as well.
     - Top ``workload`` (FIGURE step_cycles)
   * - 13
     - At 6 slices a bank of five macros in one column is 168 um tall, and
       7 slices have 71 BIST results, more than one STATUS beat.
     - medium
     - Two macro columns per bank, STATUS and result registers sized from
       NUM_SLICES.
     - Not exercised, because the design uses 8 slices

2 Second review cases
=====================

Four further cases were found by reading the plan against the
specification. Each is fixed in the interface specification and covered by
a bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A 64-column problem leaves 32 words in the output FIFO with
       m_axis_tready low, and the next small problem's singular values
       leave the chain head with no credit and are lost.
     - high
     - Every singular-value DATA beat takes an output FIFO credit from the
       counter that READ uses.
     - Top ``backpressure`` (FIFO full between two problems)
   * - 15
     - STATUS carries only fail bits, so results collected before the
       slices finish, or from a slice whose sequencer never starts, read
       as a pass.
     - high
     - STATUS carries a done bit ANDed through all slices. The top repeats
       STATUS until it is set and its own sequencer is done, and reports a
       failure on a 20,000-cycle timeout.
     - Top ``bist_fault`` (a fault found only by a late pass)
   * - 16
     - After a core reset alone, the rest of the old problem's input is
       taken as a new problem's B part.
     - high
     - After a core reset, s_axis_tready stays low until a new commit. The
       neighbours must abandon their partial problem first.
     - Top ``core_reset``
   * - 17
     - No rule says which m and n apply to the next problem after an APB
       reset, or between separate writes of m and n.
     - medium
     - A commit transfers all settings for exactly one problem, and
       either reset cancels a pending commit.
     - Top ``apb_reset``

3 Reset coverage
================

The block specification asks that each reset be applied alone and in
mid-traffic, that an access be made in the first cycle after it ends, and
that no port take a transfer while the logic behind it is in reset. The
following table names the top bench runs that show each point for the two
reset pins and the check in the bench that fails when it is not met. Two
port checks run in every top bench run. The core check requires
``s_axis_tready`` and ``m_axis_tvalid`` low from the fall of ``core_rst_n``
until five ``core_clk`` cycles after its rise, which is the four cycles of
the reset pipeline and one cycle for where the pin moved. The APB check
requires ``apb_pready`` low from the second ``apb_clk`` edge after
``apb_rst_n`` is seen low until the second edge after it is seen high.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Reset
     - Point
     - Run
     - Stimulus and check
   * - ``core_rst_n``
     - Alone
     - ``core_reset``, ``ecc``, ``bist``
     - Only ``core_rst_n`` moves. The APB registers are compared with the
       last settings ("APB registers after a core reset") and every core
       register with zero ("after a core reset", "ECC_COUNT after a core
       reset", "after a core reset in mid-BIST").
   * - ``core_rst_n``
     - Mid-traffic, no transfer taken in reset
     - ``core_reset``, ``bist``
     - Resets at input beat 50 of a problem, at output beat 40 with
       ``m_axis_tready`` stalling, in the access phase of a ``SWEEPS``
       read, and in mid-BIST. The core port check. Core register accesses
       during the reset must end with ``apb_pslverr``, and the read that
       meets the reset must end so while the pin is still low ("waited for
       the core reset to end").
   * - ``core_rst_n``
     - First cycle after release
     - ``core_reset``
     - A ``CTRL.COMMIT`` write starts in the first ``apb_clk`` cycle after
       release, and the next problem's first beat is on offer at
       ``s_axis`` from that cycle. A refused commit must leave ``STATUS``
       at zero and the beat untaken. A taken commit must not let the beat
       in ahead of it ("input taken ... ahead of the commit"), and the
       problem is then compared with the model. ``m_axis_tvalid`` is
       watched low with ``m_axis_tready`` high.
   * - ``apb_rst_n``
     - Alone
     - ``apb_reset``, ``bist``
     - Only ``apb_rst_n`` moves. A problem in progress finishes with its
       own settings and is compared with the model, and the APB registers
       read their reset values ("after an APB reset in mid-problem").
       ``bist_done`` and ``bist_fail`` are low in the reset and return
       after it.
   * - ``apb_rst_n``
     - Mid-traffic, no transfer taken in reset
     - ``apb_reset``
     - Resets at input beat 8 of a problem, in the access phase of a
       ``SWEEPS`` read, and with a commit pending while an access is held.
       The APB port check. The read must not complete before the pin rises
       ("completed during an APB reset"), the commit must be cancelled
       ("a commit survived an APB reset") and ``s_axis_tready`` is watched
       low.
   * - ``apb_rst_n``
     - First cycle after release
     - ``apb_reset``
     - The ``SWEEPS`` read held through the reset is decided again in the
       first cycle after it and compared ("SWEEPS read through an APB
       reset"). A write of ``M`` starts in the first ``apb_clk`` cycle
       after the second reset and is read back ("M written in the first
       cycle after an APB reset").

The two port checks and the checks on the accesses that meet a reset were
seen to fail on bad inputs (run 20).

4 Mutant survivors
==================

Mutant survivors of the top that no input can reveal are argued in run 12.
One argument rests on a measured spacing rather than on a proof, and the
rule that it needs is stated here.

*bank_port.v:60, s_macro[2] stuck at 1 in the bank 1 read enable* (24 in
run 12). A U row read then also enables the V macro, and a V write to the
same bank address in that cycle sets the forward and replaces the U word.
This needs the U read of local row j in the same cycle as the W stage of V
local row j, which happens only when the U beat reaches the slice exactly 6
cycles after the V beat of its step and the V beat issues at once. The
survivor therefore rests on the following rule at every slice input:

* the U ROT beat of a step arrives at least 7 cycles after the V ROT beat
  of the same step, and
* a V ROT beat arrives at least 24 cycles after the U ROT beat before it,
  so that the rows of the earlier step have issued and the V beat's rows
  issue in the cycle after its input-register cycle.

The chase engine gives 9 cycles for the shifted step and 12 for the
zero-shift step, and 26 or more before the next V beat. The spacing is the
same at every slice, because each slice passes every beat on exactly two
cycles later, never stalls, and neither drops nor adds a ROT beat outside a
core reset. The sign-off bench may not reach inside the design, so the
rule is asserted in the RTL's own assertion set, at the chain head in
``chain_src`` (``MIN_V_TO_U`` and ``MIN_U_TO_V``), and every top bench run
checks it. A monitor at all eight slice inputs gave the same spacing over
all twelve top bench runs (run 20). The assertion was seen to fail with
either bound raised past the measured spacing (10 and 27 cycles).

5 Handshake and reset timing
============================

Two points of the block specification (sections 5.6 and 5.9) were shown by
no top bench run before run 24. The APB side of the request and
acknowledge crossing can wait in ``HS_CLEAR`` for the acknowledge of the
access before to fall, and the APB reset synchronizer has a fixed delay.
The following table gives the stimulus and check for each and the runs
that cover it.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - Bench check
     - Run
   * - A core register access starts while the acknowledge of the access
       before it is still high
     - Seven core register accesses follow each other with ``apb_psel``
       high and no idle cycle, while ``core_clk`` runs at 16 ns. At that
       period the core drops an acknowledge more than three ``apb_clk``
       cycles after the request falls, so each of the last six accesses
       waits in ``HS_CLEAR``. Each read must return the register's value
       (``SWEEPS``, ``STEP_MAX``, ``CYCLES``, ``CTRL`` as zero, ``STATUS``
       and ``ECC_COUNT``) without ``apb_pslverr``, and the ``BIST_START``
       write outside ``bist_mode`` must end with it. At 1.176 ns the
       acknowledge has always fallen before the next access can start, so
       the state is not reached at the nominal clocks.
     - ``apb_reset``
   * - Delay of the APB reset synchronizer
     - The APB logic takes a change of ``apb_rst_n`` at the third
       ``apb_clk`` rising edge after it, for either edge of the pin. Reads
       of ``M`` set up to be decided at the first and second edge after the
       fall must return the value written before, and one set up for the
       third edge must be held. A read held when the pin rises must be
       decided at the third edge after it and return the reset value.
       ``bist_done`` must fall at the third edge after the fall, and return
       with ``bist_fail`` at the third edge after the rise. A write set up
       half a cycle after a release just ahead of a rising edge must take
       exactly one wait state. Each count fails one edge early or late.
     - ``apb_reset`` (both edges of the pin); ``bist``, ``bist_fault`` and
       ``bist_stuck`` (BIST pins); every run (an ``ID`` read held through
       the power-on reset)

The checks of the first row fail on a scratch copy of the RTL with
``HS_CLEAR`` taken out of the crossing, and those of the second on copies
with a one-flop and a three-flop APB reset synchronizer (run 24).

6 Release 1.1 interrupt review
==============================

The plan and specification of the release 1.1 interrupt (Ulithi-SVD block
specification, section 11, and interface specification, section 12) were
given to a reviewer who had no part in them, before the RTL was written.
Each finding below came with its failing case and is fixed in the
specification; the last column names the run or check that covers it.
Runs are those of the patched top bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - At power-up ``apb_rst_n`` is released while ``core_clk`` has not
       yet run four cycles with ``core_rst_n`` low. The ``STATUS`` bits
       and their copies hold unknown values, a set bit with a clear copy
       flips a toggle after the settle count has run out, and
       ``IRQ_PENDING`` is set with no event behind it. The same follows
       scan test if only ``core_rst_n`` is pulsed.
     - high
     - The core reset must act before the APB reset ends, at power-up and
       after scan test, and software clears ``IRQ_PENDING`` before it
       first sets an enable (interface specification, section 12; block
       specification, section 11.1; integration notes, section 11.2).
     - Four-state reset check of the 1.1 RTL, with both resets in the
       stated order: ``apb_irq`` known from the release on. A release in
       the wrong order is a rule on integration and is not simulated
   * - 19
     - The window after an APB reset in which events are lost was given
       as six cycles after the pin rises. Counted from the event, an event
       three cycles after the pin is always recorded.
     - medium
     - Two bounds: an event less than one ``apb_clk`` cycle after the pin
       rises is never recorded, one three or more cycles after it always
       is, and in between either outcome is allowed.
     - Top ``apb_reset``: the release swept over ten offsets before a
       DONE arrival, lost below the first bound and recorded past the
       second
   * - 20
     - The same-cycle cases named the core-side event, which the ports
       never show. A read decided in the cycle of an event returns the bit
       clear, and the next two back-to-back reads can too, so "a later
       read returns it set" was false.
     - medium
     - The arrival, the edge at which the pending bit is set, is defined
       and bounded (two to five cycles after the event, zero to two after
       ``bist_done`` rises), and the same-cycle cases are stated at it.
     - Top ``small``: reads, clears and enable writes swept over the
       arrival edge; ``bist``, ``bist_fault`` and ``bist_stuck``:
       ``apb_irq`` one to three edges after ``bist_done``
   * - 21
     - In ``paddr[5:2]`` alone, 0x040 and 0x044 alias ``ID`` and ``CTRL``.
       Decoded so, a write of 0x4 to ``IRQ_PENDING`` runs
       ``CTRL.ECC_POLL`` through the core, and a read of 0x040 returns the
       block identifier.
     - medium
     - The two registers are decoded on the whole address, and that
       decode takes a transfer off the core path (block specification,
       section 11.1).
     - Top ``small``: writes to 0x040 and 0x044 complete with no wait
       state and start no command, and 0x0C0 and 0x440 end with
       ``apb_pslverr``
   * - 22
     - ``apb_irq`` is missing from the APB output list of the constraints,
       the shift budget of 1.0 names ``apb_p*`` only, the toggles are no
       listed crossing, and the 1.1 sign-off has no design description.
       Sign-off fails on the unconstrained pin and the unlisted crossing.
     - medium
     - The patch adds the pin to the APB outputs, and the 1.1 sign-off
       configuration names it in the shift budget, lists the toggles as
       synchronized crossings and reads the patched design's description.
     - 1.1 sign-off: ``sdc``, ``constrained`` and ``crossings`` (run 25)
   * - 23
     - DONE and UNCORR rise at one edge but cross in separate
       synchronizers, so a read can show DONE without UNCORR.
     - medium
     - Events of several sources in one cycle each set their own bit, and
       their arrivals can be one cycle apart.
     - Top ``ecc``: DONE with UNCORR, with one source enabled, both
       bits read set at the edge after ``apb_irq`` rises
   * - 24
     - Wording: the reset of the ``apb_irq`` register, stale 1.0 text on
       the unmapped range and the crossings, the decision cycle of a
       back-to-back transfer, and what clears each ``STATUS`` bit.
     - low
     - Each sentence rewritten in both specifications.
     - Reading of the specifications

7 Release 1.2 clock gating review
=================================

The plan and specification of the release 1.2 register file clock gating
(Ulithi-SVD block specification, section 12) were given to a reviewer who
had no part in them, before the RTL change was made. The reviewer timed
the signed-off 1.1 slice with the 1.0 constraints and read the kit's views
for the gate's delay, slew and setup. Each finding below came with its
failing case and is fixed in the specification or the flow; the last
column names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The plan gave two clock leads that differ by the gate's delay (34
       to 37 ps at SS, 18 to 20 ps at FF) and no number to accept. The
       1.0 slice's macro pins led the flops by only 5 to 17 ps at FF. With
       the 1.0 tap the gated pins arrive about 19 ps (SS) and 9.5 ps (FF)
       later, and the worst FF hold slack at ``waddr_in`` falls from
       19.8 ps to about 10 ps. A tap set to 1.0's pin time leaves about
       -1 ps.
     - medium
     - One rule: every gated macro pin leads the mean flop arrival by at
       least 5 ps at SS and at FF, and the clock tree stage stops where
       one does not. The slice taps one level higher than 1.0.
     - Clock tree stage of both 1.2 levels, and sign-off hold at SS and
       FF (run 30)
   * - 26
     - The unit benches model only ``ICGx1`` and build the wrappers from
       the 1.0 RTL, so they cannot cover the new gates.
     - medium
     - None in the benches, which are the locked 1.0 benches, and the 1.2
       bench is the 1.1 bench. The gates are covered by the sign-off
       benches and gate-level runs on the 1.2 RTL and netlists, and each
       1.2 sign-off configuration plants a fault (a port clocked by the
       other port's enable) that must fail its bench.
     - Sign-off ``bench``, ``gatesim`` and ``faults`` of both 1.2
       levels (run 30)
   * - 27
     - The reason given for ``ICGx8DC`` was wrong: ``ICGx5`` (47 ps) and
       ``ICGx4`` (55 ps) also meet the 60 ps clock slew limit at TT, and
       ``ICGx8DC`` has the longest enable setup (86 to 94 ps at SS) and a
       clock pin 2.7 times as large.
     - low
     - The specification gives each cell's slew and the cost, and keeps
       ``ICGx8DC`` for its margin.
     - Sign-off ``clocks`` (clock pin slew) and ``slack`` (gating
       setup) of both 1.2 levels (run 30)
   * - 28
     - The latch is unknown until the first low phase after the first
       reset edge has cleared the enables, not until the first low phase.
     - low
     - Reworded, with the reason that the unknown edges do nothing.
     - Four-state reset check of the 1.2 RTL (run 30)
   * - 29
     - The fixed per-macro figures are sign-off's allowance for each
       macro, not a power of the layout.
     - low
     - Reworded.
     - Reading of the specification

8 Release 1.3 1 GHz grade review
================================

The plan and specification of the release 1.3 grade at 1.000 ns (Ulithi-SVD
block specification, section 13, and integration notes, section 13) were
given to a reviewer who had no part in them. The reviewer timed the
signed-off 1.2 top with the 1.3 constraints, and both 1.3 levels as they
were laid out in the working build. The first layout of each level was
synthesized at the SLVT price of 1.2, and the second at the lower price of
the 1.3 flow. Both levels passed sign-off in their second layouts. The
placed slices were also given to the floorplan check. Each finding below
came with its failing case and a fix, and the last column names the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The figures of section 13.2 (11,079 and 27,927 cells, 75 and 36 ps
       of setup at the route stage) come from the first layouts, which the
       flow no longer builds, and that slice fails the floorplan check at
       53.50% starting utilization. The lower SLVT price gives the slice
       11,011 cells with 1.0% SLVT in synthesis and 0.4% after layout, and
       58.6 ps at the route stage, so it does not gain speed by threshold
       voltage as the flow says. The top's netlist comes out unchanged
       (0.7% SLVT), and laid out again on the second slice it has 16 ps at
       the route stage and 23.2 ps at sign-off.
     - medium
     - Section 13.2 states the synthesis price and its one effect, the
       slice's starting utilization (53.40% against 53.50%), and takes its
       cell counts and slacks from the layouts that the flow builds. The
       flow's own comment gives the same reason.
     - Floorplan check of both 1.3 levels; 1.3 sign-off (run 33)
   * - 31
     - The second slice fails the floorplan check with ``scan_in[3] after
       198 flops leads to 0 places; 48 scan flops on no chain``. Placement's
       repair turned the inverter behind ``u_rot.u_digits.q[71]`` into a
       ``CKINVDCx16``, which the check does not follow. Traced through that
       cell, chain 3 reaches ``scan_out[3]`` after 246 flops, so the release's
       floorplan step fails on a sound chain.
     - medium
     - The floorplan check follows ``CKINV`` cells as it follows buffers,
       inverters and hold buffers.
     - Floorplan check of the 1.3 slice (run 33, and run 34 from a fresh
       clone), seen to fail on a copy of the placed DEF with that
       inverter's output cut; scan shift check of the second 1.3 top (run
       33) and of the final 1.3 top (run 35, every chain of the top and its
       eight slices).
   * - 32
     - The 1.2 top timed with the 1.3 constraints fails 350 endpoints at
       SS. Every FMA stage fails (stage 1 -96.4 ps, stage 2 -126.5 ps,
       stage 3 -126.6 ps into ``s3_leading``, stage 4 -60.4 ps), and so do
       the result bus's forward into the stage 1 registers (-9.0 ps) and
       its path into ``mem_wdata`` (-97.3 ps). 1.3 closes them by layout
       alone, and the one top netlist gave 57.7 ps in its first layout and
       23.2 ps in its second. The least margin is now on a reader of the
       result bus outside the four stages, ``s4_result`` through
       ``rot_quant`` into ``cosine_hold``, then the exponent unit into
       ``mem_wdata`` (38.9 ps). Section 13.2 names neither and has no
       course short of a fifth stage, which it rules out.
     - medium
     - Section 13.2 gives the setup slack at 1.000 ns of each FMA stage, of
       the forward into stage 1 and of the result bus's readers. It states
       that no stage boundary moves, so the slice's forward and
       ``bd_ram``'s held write read the same registers as in 1.2, and that
       a layout which leaves any of these paths negative is a logic change,
       which no setting of the flow can make.
     - 1.3 sign-off ``slack`` of the top at SS in every mode (run 33)
   * - 33
     - In the second top the ``core_rst_n`` pin is taken at its reference
       arrival of 387.6 ps, and ``m_axis_tvalid`` falls at 632.4 ps and
       ``s_axis_tready`` at 630.3 ps. Timed from and to the reference like
       every other stream path, one period leaves 1.000 - 0.035 - 0.47 =
       0.495 ns for the 245 ps of buffers and wire, met by 250 ps. The
       0.10 ns of section 13.1 counts the reference arrival at the pin but
       not at the neighbour's register. The integration notes' warning that
       a neighbour can see either pin high at the first edge is therefore
       false for a reset asserted at a ``core_clk`` edge. For a reset
       asserted at any other time the neighbour can sample a pin while it
       changes, at 850 MHz as at 1 GHz, which the notes do not mention.
     - medium
     - Section 13.1 gives the arithmetic: the kept bound leaves 0.32 ns
       past the pin's reference arrival, tighter than the 0.495 ns of a
       stream path, so the constraints keep it. The integration notes ask
       for ``core_rst_n`` to be asserted at a ``core_clk`` edge wherever a
       neighbour samples ``s_axis_tready`` or ``m_axis_tvalid`` without a
       synchronizer, and state that both pins are then low at the
       neighbour's next edge.
     - 1.3 sign-off ``slack`` of the top, path delay group (run 33)
   * - 34
     - Two of the project's checks of 1.3 simulate at the 1.2 rate. The
       four-state reset bench toggles ``core_clk`` every 0.588 ns, and the
       BIST check starts the top bench without ``+period_ns``, whose default
       is 1.176 ns. The reset order of section 11.1 and the BIST runs on all
       49 macros are thus checked at the 1.2 ratio of ``core_clk`` to
       ``apb_clk``, and the BIST check reports 2,398 cycles where the 1.3
       bench gives 2,360.
     - medium
     - The BIST check takes the grade's period (``--period``, which the
       1.3 checks pass to the bench as ``+period_ns``), and the 1.3 patch
       sets the four-state reset bench's half period to 0.5 ns.
     - ``make checks-fast`` in run 35: the four-state reset bench at a
       0.5 ns half period and the BIST check at 1.000 ns on all 49 macros
       (2,360 cycles, each fault run showing only its macro) passed.
   * - 35
     - ``bd_ram``'s write gate enable, behind the held write's address
       compare, had 151.5 ps of setup at 1.176 ns in the 1.2 layout (run
       30), not the more than 200 ps of section 12.2, and has -4.7 ps when
       that layout is timed at 1.000 ns. The one 1.3 top netlist gave
       198.2 ps in its first layout and 77.3 ps in its second, against the
       gate's own setup of about 90 ps. Section 13 gives no figure for it,
       nor for the hold at FF of the macro pins behind the gated clocks
       (22.0 ps in the slice and 32.2 ps at the top in the second layouts).
     - medium
     - Section 13.4 gives the worst gating setup and the worst hold at the
       gated macro pins at 1.000 ns, and section 12.2 gives the measured
       151.5 ps in place of the estimate.
     - 1.3 sign-off ``slack`` of both levels (gating setup, hold at FF, run
       34) and the gating report of both 1.3 levels (run 33)
   * - 36
     - The wire across a channel is given 1.000 - 0.035 - 0.830 = 0.135 ns,
       but the slices' clock pins may lie up to 20 ps apart (14.2 ps at SS
       in the second top), which a hop from a late pin to an early one
       loses, so the wire has 0.115 ns. The hop's real delay is taken from
       the 1.0 layout of run 22 at the 0.70 ns budgets.
     - low
     - The derivation subtracts the allowed spread of the slice clock pins
       and leaves the wire 0.115 ns. The hop's delay at 1.000 ns is to be
       taken from the flat timing of the 1.3 top.
     - Flat timing of the 1.3 top with its eight slices (run 35): every
       chain hop between neighbouring slices has +0.548 to +0.580 ns of
       setup at SS and +0.101 to +0.108 ns of hold at FF, so the hop's
       wire and the pins' spread fit the 0.115 ns with room. The slices'
       port budgets pass in the 1.3 sign-offs (runs 34 and 35).
   * - 37
     - Both specifications say that the top bench's BIST figure falls from
       2,398 to 2,360 cycles because it holds APB time fixed in
       nanoseconds. Time that the figure held would give more cycles at
       1 GHz, not fewer. The count starts after the start write and three
       further core register transfers and stops after ``bist_done`` rises,
       so on balance it leaves out about 250 ns (the two figures at 1.176
       and 1.000 ns solve to -254 ns).
     - low
     - Both say that the figure leaves out APB time that is fixed in
       nanoseconds, so it falls at the shorter period.
     - Reading of the specifications; top ``bist`` figure of the 1.3
       sign-off (runs 33 and 34)
   * - 38
     - Wording: the block specification gives 850 MHz as the slices' clock
       (section 4.1), 1.176 ns as the only period (section 7) and 1.176 ns
       of crossing wire in the settle argument (section 11.1). The
       integration notes give the hop inside 1.176 ns (section 2) and only
       the 1.0 clock figures (section 5), which their section 13.1 replaces
       without giving those of 1.3, and the interface specification gives
       ``core_clk`` at 850 MHz. Section 13.1 puts the reset pin's reference
       arrival at about 0.43 ns, where 1.3 has 0.39 ns.
     - low
     - Each sentence gives both grades or points to section 13, and the
       integration notes give the 1.3 slice's insertion delays and the
       top's clock latencies.
     - Reading of the specifications

9 Release 1.4 spare cell review
===============================

The plan and specification of release 1.4 (Ulithi-SVD block specification,
section 14, interface specification, section 13, and integration notes,
section 14) were given to a reviewer who had no part in them, with the RTL
patch, the spare and revision scripts and the 1.4 slice as laid out in the
working build. The 1.4 top was not yet laid out, so its figures come from the
spare script applied to a copy of the 1.3 top's global placement and
legalized there. Sign-off checks of the slice were run on a copy of its final
layout. Each finding below came with its failing case and a fix, and the last
column names the run or check that covers it. Runs 37 (the working build)
and 38 (the release run from a fresh clone) laid out the fixed design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - Each cluster's tie cell and its net are both named
       ``spare_cNNN_tie``, which Verilog does not allow in one module.
       Sign-off cannot read the 1.4 slice's final netlist (``Cannot add
       cell `\spare_c000_tie' because a signal with the same name was
       already created``), so ``rtl``, ``equiv``, ``structure``,
       ``crossings``, ``gatesim`` and ``power`` fail, and the hand-off
       netlist holds the clash 15 times. With the nets renamed in a copy of
       the final DEF, all six passed.
     - high
     - The spare script names the net ``spare_cNNN_low``, and the spare
       check, the spare map and block specification, section 14.3, follow.
       The slice is laid out again.
     - Sign-off of both 1.4 levels in runs 37 and 38 (``rtl``,
       ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``power``,
       ``parasitics`` all pass), with the nets named ``spare_cNNN_low``
   * - 40
     - On the 1.3 top's global placement the spare script makes 29
       clusters of 377 cells, 1.06% of the top's cells as placed. The 1.3
       top's final layout holds 44,656 standard cells with its clock and
       hold buffers, and on the final DEF, which the spare check reads, the
       share is 0.84%. Section 14.4 says neither at which stage the 1 to 3%
       is counted nor whether the slices' cells count at the top (with
       them it is about 1.3%).
     - high
     - Section 14.4 counts the share on the level's own standard cells in
       the final layout, and the top gets enough clusters for 1% there
       (35 or more at the 1.3 cell count), by a shorter reach or a floor on
       the number of clusters.
     - Own spare check (``scripts/check_spares.py``, share) on the final
       layouts of run 38: the top's reach is 18 um, with 49 clusters and
       637 cells, 1.35% of its 47,156 cells (slice 1.45%)
   * - 41
     - Every cell of the two least paths of the 1.3 top (``core_rst_n``
       through the stream gate to ``s_axis_tready``, and ``s4_result``
       through ``rot_quant`` into ``cosine_hold``) lies within 20 um of a
       complete cluster. Their sign-off slack is 17.6 and 22.4 ps, and one
       spare in series costs 29 to 43 ps at SS (AND2x2, AO21x1 and BUFx2 on
       the same paths) before a detour of up to 40 um. The paths are
       driven by BUFx6f and BUFx12f cells, many of them SLVT, so LVT is not
       the threshold voltage of the design's repairs there (1,311 of 6,674
       ``rebuffer`` cells are SLVT). A missing term or an extra gate on
       ``cosine_hold``'s enable cannot be made in metal.
     - medium
     - Section 14.3 names the paths with less than 50 ps of setup and
       states that a metal fix on them must win back its delay by
       rewiring. A spare buffer can take side loads off a critical net
       (``rebuffer4506`` and ``rebuffer7105`` drive 22 and 23 pins), and
       the stream gate can be fed from the ``core_rst_n`` net ahead of the
       hold buffer ``hold18487`` (53.4 ps). Any other fix there needs base
       layers.
     - Block specification, sections 14.3 and 14.8, with the 1.4 top's
       classes (``make report-classes-spare``, run 37 layout: 18.1 ps into
       ``table_m``, 33.8 ps into ``cosine_hold``). In 1.4 the stream gate
       is fed ahead of the hold cell by the reset tap stage (77 ps)
   * - 42
     - A metal ECO that moves bit 0 to its tie-high cell leaves the RTL
       taking the bit from the tie-low cell. Sign-off's ``rtl`` and
       ``equiv`` then compare the changed netlist with that RTL and its
       netlist and fail on ``prdata_q[8]``, and a bench that expects
       0x0000_0014 fails. The
       steps of the integration notes, section 14.4, leave the RTL as it
       is.
     - medium
     - Each metal ECO also changes ``metal_revision`` to take the bit from
       ``u_metal<i>_hi`` and the bench's expected value with it, and the
       netlist is compared with the new RTL. A fault that moves bit 0 in
       the RTL alone must fail the 1.4 bench.
     - Integration notes, section 14.4, steps 6 and 7; the 1.4 top's
       sign-off fault ``metal_revision_bit_set``, caught by the bench in
       runs 37 and 38
   * - 43
     - The patch changes ``apb_regs`` and adds ``metal_revision`` but holds
       no testbench file, although section 14 says it does, and no run of
       the bench accesses 0x0FC. Nothing shows the read without wait
       states, the write error, the read during a core reset, the value
       after each reset or the refusal at 0x0F8, 0x0FD and 0x1FC. The
       decode itself holds. A transfer to 0x0FC loads the held core select
       with the ``CTRL`` select, as in 1.0 to 1.3, but raises no request,
       and in the synthesized top the next value of ``prdata_q[11:8]`` on
       a read of 0x0FC equals the tie outputs for either value.
     - medium
     - The patch adds the bench file with these runs, and the bench runs
       them on the RTL and on both netlists.
     - The 1.4 patch's ``ulithi_svd_revision_tests.svh``, called from the
       ``small`` (registers), ``core_reset`` and ``apb_reset`` runs, in
       ``bench`` and ``gatesim`` of the 1.4 top's sign-off (runs 37 and
       38); it rejects ten wrong copies of the RTL that the 1.3 bench
       accepts
   * - 44
     - Section 14.2 says that setting a bit changes only the pin stub on
       M1 to M3 within about 2 um and nothing on M4 or above. The router's
       incremental routing also moves neighbouring wires and clock trunks,
       and neither FIXED wires nor dont-touch holds them, so the flow
       cannot show this.
     - medium
     - The revision ECO routes only the bit's net with every other net
       held, and its sign-off keeps ``base_layers`` and the layers from M4
       up under ``[frozen]``. Section 14.2 states this as a rule and names
       the check.
     - Block specification, section 14.2, and integration notes, section
       14.4. Not covered by a run: no trial revision ECO was made, which
       the README lists as open
   * - 45
     - The limit covers registers only, and lattice points that serve no
       register are dropped. With the 1.4 lattice on the 1.3 top's
       placement, 36 cells lie more than 30 um from every cluster, among
       them chain hop buffers in the channels (up to 42 um) and the
       ``m_axis_tdata`` output buffers at the east edge (40 um). A fix on a
       hop or an output port has no spare within the limit.
     - low
     - Section 14.4 states that the limit serves registers and which cells
       lie beyond it, or the spare script keeps a lattice point for any
       cell within R.
     - Block specification, section 14.4, and integration notes, section
       14.5; the spare check judges registers only
   * - 46
     - The spare check measures a cluster only at its centroid, so a
       cluster that legalization spreads over distant rows still passes.
       No cell lay more than 1.9 um from its centroid in the 1.4 slice or
       the top trial, but nothing bounds it.
     - low
     - The spare check also requires every cell of a cluster within 3 um
       of its centroid, and its bad-input script shows that case failing.
     - Own spare check (``clusters``, at most 1.83 um in run 38) and its
       bad copy ``cell_strayed`` in ``scripts/test_spare_checks.sh``
   * - 47
     - ``SPARE_PITCH_UM`` (18 and 40 um) is set in both 1.4 configurations
       and read by nothing, while the spare script spaces its points 2R
       apart (32 and 48 um). The script also goes on without an error when
       it finds no revision tie cell by name, which at the top leaves the
       pairs to legalization until the final spare check.
     - low
     - ``SPARE_PITCH_UM`` is removed, and the spare script stops at the top
       unless it has placed four pairs.
     - ``SPARE_PITCH_UM`` removed; the spare script stops unless it
       places ``SPARE_REVISION_PAIRS`` (4 at the top, 0 in the slice);
       placement of run 38 (``4 revision tie pairs``) and the spare check

10 Release 1.4.1 metal ECO review
=================================

The plan and specification of release 1.4.1 (Ulithi-SVD block
specification, section 15, interface specification, sections 3, 5, 12 and
13, integration notes, sections 14.4 and 15, and project checks, section
2.7) were given to a reviewer who had no part in them, with the RTL patch,
the pin list, the ECO scripts, both sign-off configurations and a trial
build of the change. Each finding below came with its failing case and a
fix, and the last column names the run or check that covers it. Run 40
made the fixed change in the working build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The router moved two held nets in the trial stage ``invalid``.
       ``net4098`` lost 0.096 um of an M5 segment and its VIA45 moved from
       (185.196, 13.980) to (185.196, 14.076), and ``net14855`` got a new
       M3 patch near (194.0, 15.2) um, both beside the finite term's new
       wire. The trial had held them dont-touch. ``frozen`` of the trial
       failed ``layer/V4`` and ``layer/M5``.
     - high
     - Each stage routes a copy of the rewired design in which every other
       net's wires are FIXED, and takes the routed copy with those wires
       back to ROUTED. It then compares its DEF with the stage before, net
       by net, and stops unless only the nets that it routed changed, on
       the stage's layers.
     - Stage comparison of run 40 (``PASS 55 listed nets on M1,M2,M3,M4,
       V1,V2,V3, every other net as before``), its bad copies in
       ``flow/ulithi_svd_metal/test_eco_def.sh``, and ``frozen`` of the
       1.4.1 sign-off (16 items, V4 and M5 unchanged)
   * - 49
     - Nothing failed on a change on M1 to M4 outside the pin list:
       ``[frozen]`` holds V4 and up and the base layers, and the ECO record
       listed the two moved nets with exit 0.
     - medium
     - The stage comparison of finding 48 fails on any net outside the
       stage's list. The ECO record stays a record, and exits 1 only when a
       row of the list is not connected as listed.
     - The stage comparison's bad copy ``held_net_moved`` (a net moved by
       one unit, rejected) in run 40
   * - 50
     - The equivalence checker did not pair ``u_core_regs.invalid_q`` with
       ``spare_c009_sdf``. With the hints of a synthesis of the 1.4.1 RTL
       the job ended ``INCONCLUSIVE`` (exit 2, ``registers without partner
       ... candidate spare_c009_sdf``, ladder ``budget-exhausted``), and so
       it did with the 1.4 hints and with none.
     - high
     - The 1.4.1 RTL is synthesized for the proof alone. The RTL is proved
       equal to that netlist with its own hints, and that netlist to the
       layout's netlist, register for register, where the checker pairs the
       spare flop by its behaviour. Both proofs must pass.
     - ``make equiv-top-metal`` in run 40: both ``EQUIVALENT`` (exit 0) in
       31 s; a copy of the netlist with the flag inverted at
       ``spare_c009_ao21/A1`` refused (``INCONCLUSIVE``, exit 2)
   * - 51
     - The 1.4.1 sign-off gives the final netlist as ``files.synth``, so its
       ``equiv`` compares the netlist with itself, and only ``rtl``
       compares it with the RTL, where undecided points rest on random
       runs that rarely send a non-finite B beat.
     - medium
     - The project's own two-step proof of finding 50 is the proof of the
       change. The sign-off's ``equiv`` is recorded as a comparison of the
       netlist with itself, and ``rtl`` as run.
     - ``make equiv-top-metal``, and ``rtl`` of the 1.4.1 sign-off in run
       40: 60 of 23,629 points rest on random runs, all of them
       ``u_chase.u_fma.s2_product_high`` bits as in 1.4, so ``invalid_q``
       was proved
   * - 52
     - The scan check failed on the used spare flop: any ``spare_`` flop on
       a chain failed its spare item, so ``make checks-metal`` failed.
     - high
     - The scan check takes the pin list (``--eco``), requires each spare
       flop that the list names to be on a chain and leaves it out of the
       spare item. The top's chain 79 then holds 323 flops (322 in 1.4) and
       now inverts.
     - Scan check of run 40 (``PASS stitched spare flops: 1``, chain 79 of
       323 flops, inverting); the 1.4 netlist with the list is rejected
       (``not on a chain: spare_c009_sdf``)
   * - 53
     - The patch held no ``INVALID`` test while the 1.4.1 description ran
       ``+test=invalid``, so the bench ended with ``unknown test``, and the
       fault ``invalid_never_set`` failed for that reason alone.
     - high
     - The patch adds ``tb/ulithi_svd_invalid_tests.svh``, run at the end
       of ``+test=special`` (the design check allows 12 runs): infinities
       and NaNs in d and e of the first, a middle and the last beats,
       e_(n-1) not flagged, the largest finite value and subnormals not
       flagged, 0xFF exponents in U and V beats not flagged, the clear by
       the next problem's first beat, core resets, a misplaced and a
       missing ``tlast`` with ``FRAME_ERR``, ``bist_mode`` high (a refused
       commit and no beat taken) and no interrupt. The model computes the
       flag.
     - ``bench`` of the 1.4.1 sign-off, and the faults
       ``invalid_never_set`` and ``metal_revision_bit_clear``
   * - 54
     - ``eco.tcl`` set the layer range with ``set_net_routing``, a command
       of the layout tool's own, outside ``tools/``, and never checked the
       layers that the nets got.
     - medium
     - The call stands in a hook in ``tools/`` (``eco_layers.tcl``).
       OpenROAD's ``set_routing_layers`` bounds the whole design, and the
       fixed nets' pins on M5 and above refused it (``GRT-0029``). The stage
       comparison checks each routed net's layers.
     - Stage comparison of run 40, and its bad copy ``listed_net_on_m5``
   * - 55
     - The sign-off DRC of the top runs the deck on sampled windows (187 of
       935 in 1.4), drawn by wire density. The changed nets touch some 46
       windows of 10 um along the row, so a miss there can pass.
     - medium
     - Not fixed. The router's own check (no violation in either stage) is
       the only one sure to see every changed wire, and the README lists
       the sampled DRC as open.
     - Open item of the README
   * - 56
     - Antennas cannot be judged: the kit has no antenna rules, and each
       leg of the finite term runs some 70 um into one gate input.
     - low
     - Block specification, section 15.4, says so. The ECO record gives each
       new net's wire by layer.
     - Not coverable on this kit; ``nets_rerouted.csv`` of the ECO record
   * - 57
     - After the fix 20 registers lie beyond 30 um of a complete cluster,
       the farthest 34.36 um (``u_axis_rx.in_data[16]``), while the
       specification kept the spare targets of section 14.4.
     - medium
     - Section 15.6 and the integration notes give the reach after 1.4.1
       and say that it is reported, not judged, with the spares left by
       type.
     - Spare check of run 40 (``left`` and ``reach`` lines)
   * - 58
     - The stage routes every touched net anew, so the clock leaf
       ``clknet_leaf_114__08164_`` and the nets that only gain a pin are
       rerouted where one branch would do. In the trial the leaf's sinks
       moved by 0.1 to 0.5 ps and the worst setup slack by 0.14 ps.
     - low
     - Kept. The ECO record lists each rerouted net with its wire by layer,
       and the sign-off times every endpoint again.
     - Setup and hold of the 1.4.1 sign-off against 1.4 in the run record
   * - 59
     - The set gate ``spare_c008_or2`` lies 25.1 um from
       ``u_axis_rx.bd_valid_q``, while ``spare_c038`` is 9.9 um away.
     - low
     - Kept: the finite term runs along the row through ``spare_c008``, and
       the wire to ``bd_valid_q`` costs ``in_part[0]/SI`` 37.6 ps of its
       0.79 ns.
     - Setup of the 1.4.1 sign-off
   * - 60
     - ``frozen`` reports ``cells_removed`` 1 for both 1.4.1 runs, for
       ``u_metal0_lo``, whose only pin is now open, while the
       specification says that no cell is removed.
     - low
     - The cell stays placed (``base_layers`` passes, and the ECO record
       counts no cell removed), and the run record explains the figure.
     - Run record of run 40
   * - 61
     - The revision sign-off configuration named ``7_2_revision.v``, which
       the stage never wrote.
     - low
     - Each stage writes its netlist.
     - ``make check-revision-metal``
   * - 62
     - The ECO record did not show the scan chain that gained the flop or
       the clock leaf that gained a sink, and the interface specification
       gave 0x00000014 as the reset value of ``REVISION`` in 1.4.1.
     - low
     - The record's summary lists the pins of other cells and the spare
       flop's clock and scan pins with their nets before and after. The
       interface specification gives both values.
     - ``make eco-record-metal``, and the interface specification, section 5


11 Release 1.5 fix review
=========================

The RTL patch of release 1.5, the model of its zero-shift estimate, its
cases and the documents (Ulithi-SVD block specification, sections 3.3.2,
3.4.6 and 16, interface specification, sections 2 and 13) were given to a
reviewer who had no part in them, with the 1.4.1 and 1.5 source trees and
the first 1.5 layout. The reviewer compared the estimate in RTL with the
model in a chase-level simulation (29 project cases, 18,148 corner cases
over 13 values of tol, 7,000 random problems, no mismatch), simulated the
first-beat fix with commits from eight cycles before ``busy`` falls to four
after, and timed the new recurrence on the routed netlist. Each finding
below came with its failing case and a fix, and the last column names the
run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 63
     - ``chase_ctrl`` read ``word_d`` in the FMA tag pipeline ahead of its
       declaration. Icarus Verilog refused the file, and the simulator and
       synthesis only warned.
     - medium
     - The tag takes ``read_word[30:18]``, declared above it.
     - The 1.5 sources of run 42, read by every tool without the warning
   * - 64
     - No case needed the estimate's restart, its run maximum or its block
       snapshot: six one-line mutants of them changed no output of the 29
       cases, while four of them changed 126 to 318 of 600 random
       problems. A softplus table skewed by 1 still passed the step bound
       of the estimate check (0.098 against 0.1).
     - medium
     - Three cases (``smin_restart``, ``smin_run_max``, ``smin_snapshot``)
       need one part each, and the model's mutants of the restart, the run
       maximum and the snapshot each change one of them. The step bound is
       0.09.
     - ``tests/cases_fix``, the 1.5 bench, and the estimate check in CI
   * - 65
     - The recurrence's loop ran from the tag register through the
       mantissa table into the subtract, 31 to 36 cells, with 38.7 ps of
       setup at SS on the routed netlist.
     - low
     - The logarithms of d_(i+1) and e_i are registered at the tag
       pipeline's fourth stage, which takes the table and its add out of
       the loop.
     - Setup of the 1.5 sign-off
   * - 66
     - The block specification gave the 1.5 rule for ``s_axis_tready`` in
       section 16.1 only, while section 5.2 still gave that of 1.4.1. It
       also said that an idle commit reaches the settings three cycles
       before ``commit_ready`` (two in simulation), that every problem
       committed during the one before starts a cycle later (only a commit
       four or more cycles before ``busy`` falls does), that the CFG beat
       takes ``chain_src``'s registered sizes (it carries the settings),
       and that no locked case takes the estimate (it selects in every
       sweep of ``zero_shift``, as the Wilkinson test does).
     - low
     - Section 5.2 states the rule, and sections 3.3.2, 16.1 and 16.2 are
       corrected, with the sign of tol and a field of 255 stated.
     - Block specification, sections 3.3.2, 5.2, 16.1 and 16.2
