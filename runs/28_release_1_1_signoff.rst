Run 28: release 1.1 sign-off, make signoff from a fresh clone
=============================================================

``make signoff`` was run in a fresh clone of commit 8c0583d with an empty
``build/``, as a new user would run it. It built both levels of 1.0 from
RTL, then the 1.1 top by its ECO on the final 1.0 top, and signed off the
slice, the 1.0 top and the 1.1 top, then ran the project's own checks and
the flat timing on both tops. Every step passed in 89.0 minutes on 4
layout threads and 8 sign-off jobs::

    Sign-off of commit 8c0583d, 4 layout threads, 8 sign-off jobs
    PASS  layout             239 s
    PASS  layout_irq          81 s
    PASS  equiv_slice          3 s
    PASS  equiv_irq           13 s
    PASS  floorplan           83 s
    PASS  svd_slice          231 s
    PASS  ulithi_svd        1832 s
    PASS  ulithi_svd_irq    1914 s
    PASS  checks              80 s
    PASS  checks_irq         105 s
    PASS  flat_timing        381 s
    PASS  flat_timing_irq    381 s
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulithi_svd_irq: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every step passed

The record check passed for all three, so every main figure lies within
2% of ``runs/signoff.csv``. The GDS of the slice and of the 1.0 top came out
byte for byte as in runs 21 to 23 (SHA-256 d26f0901... and 82e5df8c...),
so the later commits left the 1.0 database as it was. The 1.1 top's GDS
(aa3ff97e...) equals the one that run 27 signed off in the working build.

1 Release 1.0 against release 1.1
---------------------------------

The table compares the two tops of this run. Slack is in ns; TNS was zero
in every mode at both corners for both.

==============================  ===================  ===================
Figure                          1.0 top              1.1 top
==============================  ===================  ===================
Cells added, removed            .                    317, 50
1.0 cells moved, resized        .                    0, 14 (hold buffers)
Nets routed again               .                    605
Setup func, mbist at SS, FF     +0.076, +0.336       +0.076, +0.336
Setup shift at SS, FF           +3.239, +4.012       +3.238, +3.989
Hold every mode at SS, FF       +0.036, +0.014       +0.036, +0.013
Flat timing setup SS            +0.076               +0.076
Flat timing hold SS, FF         +0.036, +0.013       +0.036, +0.013
Flat timing shift setup SS      +3.209               +3.210
IR drop VDD, VSS                1.15%, 1.28%         1.15%, 1.28%
Power at the workload           331.87 mW            331.89 mW
DRC (sampled windows), LVS      pass, pass           pass, pass
Pins                            403                  404 (``apb_irq``)
Synthesized cells               27,541               27,756
Scan chains                     151 to 322 flops     179 to 332 flops
SLVT share                      8.5%                 8.4%
Line, branch coverage           98.02%, 94.58%       98.05%, 94.68%
Mutants, all and control        86.7%, 85%           86.7%, 85%
Equivalence to its RTL          .                    proved
==============================  ===================  ===================

The setup figures at FF are those of a port path (``core_rst_n`` to
``s_axis_tready``), and the registers' own are +0.398 ns in both.

2 Not checked
-------------

The DRC deck ran on sign-off's sample of windows (187 of the top's 935),
as for every run. Power and IR rest on the typical-only register file
views. The top's equivalence, with the slices as black boxes, was made for
1.1 only; 1.0's top was judged by sign-off's own equivalence and RTL
checks. A second draw of mutants is not part of the sign-off and was not
repeated (run 26).
