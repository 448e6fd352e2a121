Run 43: release 1.5 signed off from a fresh clone
=================================================

``make signoff`` of commit 556b709 ran in a fresh clone of the repository
with an empty ``build/`` on 2026-12-25, on 4 layout threads and 8 sign-off
jobs, and took 73 minutes. It builds the 1.0 to 1.4 layouts and compares their GDS with the
released checksums, lays the 1.5 top out from synthesis with the 1.4 slice,
and signs off the 1.4 slice and the 1.5 top with their own checks and the
top's flat timing.

1 Summary
---------

The summary that the target wrote::

    Sign-off of commit 556b709, 4 layout threads, 8 sign-off jobs
    PASS  layout_released     1208 s
    PASS  released               1 s
    PASS  layout_fix           217 s
    PASS  equiv_slice_spare      3 s
    PASS  equiv_top_fix          9 s
    PASS  floorplan_fix         98 s
    PASS  svd_slice_spare      302 s
    PASS  ulithi_svd_fix      2112 s
    PASS  checks_fix           133 s
    PASS  flat_timing_fix      333 s
    SIGNOFF PASS svd_slice_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_fix: 32 passed; not applicable: antenna, rebuilt
      checks_fix: PASS  checks-scan
      checks_fix: PASS  checks-reset
      checks_fix: PASS  checks-latency
      checks_fix: PASS  checks-readpath
      checks_fix: PASS  checks-vt
      checks_fix: PASS  checks-bist
      checks_fix: PASS  checks-spares-fix
      flat timing (build/checks_fix): func   slow  setup     +0.055     +0.000   judged
      flat timing (build/checks_fix): func   slow  hold      +0.030     +0.000   judged
      flat timing (build/checks_fix): func   fast  hold      +0.013     +0.000   judged
      flat timing (build/checks_fix): mbist  slow  setup     +0.055     +0.000   judged
      flat timing (build/checks_fix): mbist  slow  hold      +0.030     +0.000   judged
      flat timing (build/checks_fix): mbist  fast  hold      +0.013     +0.000   judged
      flat timing (build/checks_fix): shift  slow  setup     +3.638     +0.000   judged
      flat timing (build/checks_fix): shift  slow  hold      +0.030     +0.000   judged
      flat timing (build/checks_fix): shift  fast  hold      +0.013     +0.000   judged
      flat timing (build/checks_fix): Result: PASS
    make signoff: every step passed

The 1.0 to 1.4 GDS came out byte for byte as released. The 1.5 top's GDS
is 2daee8f4 (first eight hex digits of SHA-256), the same as the working
build's of run 42, and every sign-off figure equals run 42's record within
its tolerance (``record``: 18 figures, the power 128.42 against 128.41 mW
and the rest equal). SIGNOFF PASS on the 1.4 slice (31 checks) and the 1.5
top (32 checks, ``record`` among them); ``signoff/pending`` is empty.

2 Figures
---------

The figures of the 1.5 top are given in the following table, with those of
the 1.4.1 top of run 41 beside them.

=====================================  ================  ==================
Figure                                 1.4.1 (run 41)    1.5 (run 43)
=====================================  ================  ==================
Setup at SS, func and mbist            +0.018 ns         +0.055 ns
Setup at FF, func and mbist            +0.238 ns         +0.237 ns
Setup at SS / FF, shift                +3.677 / +4.037   +3.651 / +4.017 ns
Hold at SS / FF, every mode            +0.031 / +0.013   +0.030 / +0.013 ns
Power at the workload                  128.25 mW         128.42 mW
IR drop VDD / VSS                      0.43% / 0.47%     0.43% / 0.47%
Coverage, lines / branches             98.66% / 95.4%    98.79% / 96.18%
Mutants, all / control                 86.7% / 85%       86.7% / 85%
Faults caught by the bench             3 of 3            5 of 5
Scan chains                            88, 179 to 323    88, 179 to 330
SLVT share                             13.2%             13.6%
BIST, 49 macros                        2,360 cycles      2,360 cycles
Flat timing, setup / hold at FF        +0.018 / +0.013   +0.055 / +0.013 ns
Workload problem                       183,597 ns        183,597 ns
=====================================  ================  ==================

The two new faults, each undoing one fix, failed the bench at ``small``
(23 errors, the stream opened at the old edge) and ``special`` (40 errors,
the zero shift without the estimate). The top's mutants left four
survivors of 30, all in logic that 1.5 does not change (the ``chase_ctrl``
singular value beat, ``core_regs``'s ECC base, ``bank_port``'s read enable
and ``bd_ram``'s held write); this run did not analyse them further.

In the same clone ``make results-fix RESULTS_RUN=43`` wrote
``results/release_1.5/`` and ``make handoff`` wrote every release's views,
1.5's in ``build/handoff/release_1.5/`` (14 views and 21 files, the spare
map among them), each manifest passing, with nothing copied in.

3 Not run
---------

``make signoff-all`` was not run. The 1.4.1 top is not built by this
checkout; its GDS stays checked at commit 8b4377e (run 41).
