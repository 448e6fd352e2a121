Run 23: make signoff at the release tag
=======================================

After the release commit was tagged ``v1.0`` (315283b), ``make signoff``
was run once more as a new user would, from a fresh clone checked out at
the tag with an empty build folder. It took 2,949 s on 4 layout threads and
8 sign-off jobs and printed the following summary.

::

    Sign-off of commit 315283b, 4 layout threads, 8 sign-off jobs
    PASS  layout             294 s
    PASS  equiv_slice          4 s
    PASS  floorplan           91 s
    PASS  svd_slice          256 s
    PASS  ulithi_svd        1909 s
    PASS  checks              70 s
    PASS  flat_timing        325 s
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

Every figure in both levels' sign-off reports, except run times, equals
run 22's, and so do the flat timing (setup +0.076 ns at SS, hold +0.013 ns
at FF), the scan chain lengths and the BIST results. Both GDS files have
the same bytes as in runs 21 and 22 (``d26f0901...`` and ``82e5df8c...``).
The figures in the README's targets table were compared with this run's
reports and match.
