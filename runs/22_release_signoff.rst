Run 22: clean make signoff of both levels
=========================================

The whole sign-off was run as a new user would: a fresh clone of commit
d7125e5 with an empty build folder, and ``make signoff`` alone. It took
2,790 s (46.5 minutes) on 4 layout threads and 8 sign-off jobs, and every
step passed. The layout repeated run 21 exactly: both GDS files have the
same bytes as those that run 21 built in the work folder (sha256
``d26f0901...`` for the slice and ``82e5df8c...`` for the top), and the
figures are the same. ``record`` compared the figures with
``runs/signoff.csv`` within 2%. ``signoff/pending`` is empty. The summary
that ``make signoff`` printed::

    Sign-off of commit d7125e5, 4 layout threads, 8 sign-off jobs
    PASS  layout             281 s
    PASS  equiv_slice          5 s
    PASS  floorplan          101 s
    PASS  svd_slice          277 s
    PASS  ulithi_svd        1739 s
    PASS  checks              58 s
    PASS  flat_timing        329 s
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      checks: PASS  checks-scan
      checks: PASS  checks-reset
      checks: PASS  checks-latency
      checks: PASS  checks-readpath
      checks: PASS  checks-vt
      checks: PASS  checks-bist
      flat timing: func   slow  setup     +0.076     +0.000   judged
      flat timing: func   slow  hold      +0.036     +0.000   judged
      flat timing: func   fast  hold      +0.013     +0.000   judged
      flat timing: mbist  slow  setup     +0.076     +0.000   judged
      flat timing: mbist  slow  hold      +0.036     +0.000   judged
      flat timing: mbist  fast  hold      +0.013     +0.000   judged
      flat timing: shift  slow  setup     +3.209     +0.000   judged
      flat timing: shift  slow  hold      +0.036     +0.000   judged
      flat timing: shift  fast  hold      +0.013     +0.000   judged
      flat timing: Result: PASS
    make signoff: every step passed

1 svd_slice
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 12 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  macros       7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  slack        54 of 54 items passed, 82 s
    PASS  corners      14 of 14 items passed, 82 s
    PASS  routing      6 of 6 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  constrained  26 of 26 items passed, 140 s
    PASS  clocks       15 of 15 items passed, 140 s
    PASS  sdc          29 of 29 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  bench        10 of 10 items passed, 174 s
    PASS  power        3 of 3 items passed, 175 s
    PASS  ir           2 of 2 items passed, 202 s
    PASS  gatesim      14 of 14 items passed, 234 s
    PASS  drc          3 of 3 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 274 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 ulithi_svd
------------

Each slice was taken from the slice's own run above (``levels``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  crossings    15 of 15 items passed, 255 s
    PASS  macros       11 of 11 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  electrical   19 of 19 items passed, 345 s
    PASS  slack        54 of 54 items passed, 347 s
    PASS  corners      14 of 14 items passed, 347 s
    PASS  bench        17 of 17 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  power        4 of 4 items passed, 497 s
    PASS  routing      6 of 6 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 769 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  clocks       21 of 21 items passed, 857 s
    PASS  constrained  26 of 26 items passed, 857 s
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  sdc          31 of 31 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Against run 17
----------------

The following table compares run 22 with run 17, the last sign-off of
both levels before the outline was resized. Run 17's flat timing and own
checks come from run 18, made on its layout. Sign-off's total negative
slack is zero in every mode at both levels and corners in both runs; a dot
marks a figure that run 17 did not record.

=====================================  =====================  =====================
Figure                                 Run 17                 Run 22
=====================================  =====================  =====================
Slice setup, func and mbist, SS (ns)   +0.128                 +0.139
Slice setup, func and mbist, FF (ns)   .                      +0.247
Slice setup, shift, SS (ns)            +2.394                 +2.175
Slice hold, every mode, SS / FF (ns)   . / +0.013             +0.037 / +0.013
Top setup, func and mbist, SS (ns)     +0.060                 +0.076
Top setup, func and mbist, FF (ns)     .                      +0.336
Top setup, shift, SS (ns)              +3.759                 +3.239
Top hold, every mode, SS / FF (ns)     . / +0.013             +0.036 / +0.014
Flat setup, func and mbist, SS (ns)    +0.060                 +0.076
Flat setup, shift, SS (ns)             +3.732                 +3.209
Flat hold, every mode, SS / FF (ns)    +0.033 / +0.013        +0.036 / +0.013
Flat TNS, every mode and corner        0                      0
Slice die (um)                         54.000 x 125.280       56.160 x 123.120
Slice start utilization (placed)       54.6%                  53.32%
Top die (um)                           525.366 x 168.210      543.672 x 166.050
Top die area (um2)                     88,371.8               90,276.7
Slice IR drop, VDD / VSS               0.23% / 0.22%          0.23% / 0.23%
Top IR drop, VDD / VSS                 1.21% / 1.34%          1.15% / 1.28%
Slice power (mW)                       39.6                   39.6
Top power, eight slices included (mW)  331.8                  331.9
Synthesized cells, slice / top         10,979 / 27,541        10,979 / 27,541
Placed cells, slice / top              13,198 / 43,863        13,098 / 45,107
SLVT share, slice / top                0.7% / 4.1%            0.6% / 8.5%
Scan chains, slice                     8 of 242 to 246        8 of 242 to 246
Scan chains, top's own                 24 of 151 to 322       24 of 151 to 322
BIST, whole design (cycles)            2,398                  2,398
Top read cycle (cells)                 5                      2
Top coverage, lines / branches         97.2% / 93.6%          97.7% / 94.2%
Top mutants, all / control             86.7% / 85%            86.7% / 85%
=====================================  =====================  =====================

The top's SLVT share rose from 4.1% to 8.5%, inside the limit of 28%, and
the shift setup slack of both levels fell by 0.2 to 0.5 ns. Neither change
was traced to its cause.

4 Not run or not covered
------------------------

The DRC deck ran on the windows that sign-off draws (36 of the slice's 78,
187 of the top's 935). The power and IR figures rest on the register files'
typical-only views and on the assumed bump plan. The scan check simulates
shift only, and no test patterns were generated.
