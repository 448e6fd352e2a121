Run 27: sign-off of the 1.1 top with its figures recorded
=========================================================

With the interrupt bench in the 1.1 patch (run 26), the 1.1 top was built
again from its patched sources and signed off whole, with ``--record``, so
that ``runs/signoff.csv`` holds its figures for later runs to be held to.
It was made on the sources of commit 82db0fd, whose layout is that of run
25: the bench changed, the RTL and the ECO's inputs did not.

1 Result
--------

Every check passed, in 30 minutes 47 seconds at 8 sign-off jobs::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1844 s
    PASS  drc          3 of 3 items passed
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS ulithi_svd_irq: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that records. The figures
below are those of the report; the layout figures equal run 25's.

==========================  ==================
Figure                      Run 27
==========================  ==================
Cells added, removed        317, 50
1.0 cells moved, resized    0, 14
Nets routed again           605
Setup, worst (func, SS)     +0.076 ns
Hold, worst (FF)            +0.013 ns
IR drop VDD, VSS            1.15%, 1.28%
Power                       331.9 mW
Line, branch coverage       98.05%, 94.68%
Mutants, all and control    86.7%, 85%
DRC                         0 markers in the sampled windows
==========================  ==================

The mutant survivors are the seven of 1.0, argued in runs 12, 20 and 26.

2 Not checked
-------------

The DRC deck ran on sign-off's sample of windows, as in every run. The
project's own checks and the flat timing were not repeated here; run 25
passed them on the same layout.
