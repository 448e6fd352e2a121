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
