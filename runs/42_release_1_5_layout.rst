Run 42: release 1.5, both fixes laid out and signed off in the working build
============================================================================

Release 1.5 is the 1.4.1 RTL with two functional fixes (Ulithi-SVD block
specification, section 16), laid out anew from synthesis with every 1.4
setting and the 1.4 slice as built. The model, the RTL, the bench and the
top were made in the working build on 2026-12-25, from commit 2778841 (the
model) to commit 74aedb1, which holds the sign-off record. This record
gives what the runs decided. Run 43 signs the release off from a fresh
clone.

1 The faults and their fixes
----------------------------

*First beat framed with the old n.* ``core_regs`` lets the current
settings follow the pending ones only while no problem runs, so a commit
written during a problem reaches them at the first edge after ``busy``
falls, and ``axis_rx`` registers m - 1, n - 1 and the pair count an edge
later still. ``s_axis_tready`` opened at the first edge, so the first beat
compared its row with the previous problem's n - 1. ``axis_rx`` now opens
it only once ``busy`` has been low for a cycle (``busy_last``). With the
commit four or more cycles before ``busy`` falls the first beat now comes
one cycle later; a later commit, an idle commit and every other count time
as before, and the workload problem takes 183,597 cycles as in 1.4.1.

*No progress with a zero diagonal entry.* The shift program took the zero
shift only when mu <= 2^-24 d_lo^2. With d_lo = 0 the shifted step's first
rotation is the identity (f = -mu, g = 0), and every sweep only flipped
signs: d = (1, 0, 1), e = (1, 1) ended with ``LIMIT`` after 100 sweeps
with singular values (1, 0, 0) for (1.414, 1.414, 0). The model was given
LAPACK's test, n tol smin / smax <= max(2^-24, tol / 100), with smin from
the Demmel-Kahan recurrence over the bottom block. A recurrence with a
division per entry would cost some 8 cycles an entry in the FMA pipeline,
about 28,000 cycles of the workload problem, whose time had 4,244 ns of
room under its 187,841 ns goal. The estimate therefore runs in fixed-point
base-2 logarithms beside the convergence test, one e_i per cycle, with a
32-entry table for the significand and a 128-entry table for
log2(1 + 2^-x), and ORs its verdict into the ZTEST result. It adds no
cycle, and no microcode changes.

2 What the runs showed
----------------------

The model's checks, run on the committed model::

    20000 blocks: worst step 0.081, worst log2(smin / smax) 0.433,
      41 decisions differ from float64, farthest 0.131 from the threshold
    PASS estimate within its bounds

    3 x 3, 20000 B, exponents within +-20, limit 200, 1.4.1 test:
      10 stalled, 1345 off by more than 0.0001, mean 3.33 sweeps
    3 x 3, ... 1.5 test: 0 stalled, 0 off by more than 0.0001, mean 2.74 sweeps
    8 x 8, 1000 B, ... 1.4.1 test: 20 stalled, 458 off by more than 0.0001
    8 x 8, ... 1.5 test: 0 stalled, 16 off by more than 0.0001, mean 7.50 sweeps

Of the 16 8 x 8 problems still off, 4 have a singular value below the FP32
range, which the engine flushes to zero; the others have condition numbers
from 2^23 to 2^91 and are left as a listed weakness. Every locked case of
``tests/cases`` gives the same result with the estimate.

*Bench.* The 1.5 bench (``ulithi_svd_fix_tests.svh``) passes all twelve
runs. On the 1.4.1 RTL the ``small`` run fails with 23 errors (the 8 x 5
problem followed by 35 x 1 never returns: ``size_35x1: output not complete
after 21552 cycles, 37 of 37 input beats taken, 0 of 37 returned``; the
40 x 1 problem followed by 5 x 3 returns all 18 beats wrong, ``STATUS 024``
and leaves 2 beats on the stream) and ``special`` fails with 40 (``zero_d1:
STATUS 00c, expected 004``, ``SWEEPS 100, expected 1``). A review of the
change then found that no case needed the estimate's restart, its run
maximum or its block snapshot, and that an odd softplus entry survived the
first sign-off's mutants (25 of 30, 83.3%). Four cases were added, each
changed by the model's mutant of its part (design review, finding 64).

*Synthesis and layout.* The first layout met the period with 38.7 ps on
the estimate's loop (review finding 65), so the logarithms of d_(i+1) and
e_i are registered a stage early. The final netlist has 29,723 cells
(1.4: 28,285), and synthesis's estimate reads the period missed by 59 ps
on the tie-cell path of run 39. The spare rules of 1.4 give 48 clusters of
624 cells (1.31%).

*Spares moved.* The second layout passed sign-off, but its own spare check
failed::

    FAIL clusters   46 complete clusters of 48, cells within 3.49 um of their
                    centroid (limit 3 um) ... spare_c021_inv_1 lies 3.49 um
                    from its cluster's centroid; spare_c028_ao21 lies 3.01 um
    FAIL reach      33.25 um from u_chase.u_fma.s2_product_high[28] ...,
                    10 registers beyond it

After placement every cluster was within 2.05 um, so the clock tree and
route stages' legalisation had moved them (``spare_c021_inv_1`` from
(249.210, 32.400) to (250.938, 33.210) um). 1.4 passed by chance. The 1.5
top now sets every spare cell FIRM before the clock tree
(``flow/ulithi_svd_fix/spares_firm.tcl``), leaving the 1.4 flow alone, and
the third layout keeps all 48 clusters within 2.05 um, the farthest
register 18.28 um away. Stage summaries of that layout, func at SS and
hold at FF::

    3_place   setup -0.135 ns  (u_chase.k0[1] to u_chase.mem_waddr[0])
    4_cts     setup +0.036 ns  hold +0.008 ns
    5_route   setup +0.050 ns  hold +0.013 ns

The placement miss is on the microcode address path, as in earlier
releases, and the clock tree stage's repair closes it. The top's GDS of
the working build is 2daee8f4 (first eight hex digits of SHA-256).

*Sign-off.* The 1.0 to 1.4 GDS came out as released. ``make equiv-top-fix``
gave ``EQUIVALENT``, and the floorplan check passed both levels. SIGNOFF
PASS on the 1.4 slice (31 checks) and, with ``--record``, on the 1.5 top
(31 checks, 18 figures recorded), first on the second layout (commit
74aedb1) and again on the third (commit 556b709). The worst setup path of
the second layout was the estimate's verdict, ``smin_block_max`` to
``smin_zero`` (+47.6 ps); on the third it is the FMA's partial product
(+54.7 ps), and the verdict's path has more.

3 1.4.1 against 1.5
-------------------

The top's figures against those of run 41 are given in the following
table, for the third layout.

=====================================  ================  ==================
Figure                                 1.4.1 (run 41)    1.5 (run 42)
=====================================  ================  ==================
Setup at SS, func and mbist            +0.018 ns         +0.055 ns
Setup at SS, shift                     +3.677 ns         +3.651 ns
Hold at FF, every mode                 +0.013 ns         +0.013 ns
Worst setup path                       ``tag_dst`` to    ``u_fma.s1_mant_a``
                                       ``table_m``       to ``s2_product_low``
Power at the workload                  128.25 mW         128.42 mW
IR drop VDD / VSS                      0.43% / 0.47%     0.43% / 0.47%
Coverage, lines / branches             98.66% / 95.4%    98.79% / 96.2%
Mutants, all / control                 86.7% / 85%       86.7% / 85%
Cells (sign-off size)                  47,155 (layout)   29,723
Spare cells, unused                    613 of 637        624 of 624
Workload problem                       183,597 cycles    183,597 cycles
=====================================  ================  ==================

The 1.4.1 cell figure counts the final layout netlist, fill and spares
included, since its sign-off had no synthesis; 1.5's is synthesis's.

4 Not checked here
------------------

``make signoff-all`` was not run. The 1.4.1 top is not rebuilt by this
checkout, so its GDS checksum (913cd059) is not in the released list.
