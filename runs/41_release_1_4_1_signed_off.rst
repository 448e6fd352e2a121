Run 41: release 1.4.1 signed off from a fresh clone
===================================================

``make signoff`` of commit 8b4377e ran in a fresh clone with an empty
``build/`` (a link to an empty cache folder), on 4 layout threads and 8
sign-off jobs, from 16:53 to 18:19 on 2026-12-24: 85.9 minutes. From this
run on, ``make signoff`` signs off the 1.4 slice and the 1.4.1 top and
checks the GDS of 1.0 to 1.4. A CI run of ``.ci/run`` shared the machine for
the first 16 minutes. Every step passed. The summary reads (from
``build/signoff/logs/summary.txt``; the check and flat timing lines are
shortened here)::

    Sign-off of commit 8b4377e, 4 layout threads, 8 sign-off jobs
    PASS  layout_released     1361 s
    PASS  released               2 s
    PASS  revision_metal       110 s
    PASS  layout_metal          84 s
    PASS  equiv_slice_spare      5 s
    PASS  equiv_top_metal       34 s
    PASS  floorplan_spare      118 s
    PASS  svd_slice_spare      346 s
    PASS  ulithi_svd_metal    2428 s
    PASS  checks_metal         255 s
    PASS  flat_timing_metal    410 s
    SIGNOFF PASS svd_slice_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_metal: 32 passed; not applicable: antenna, rebuilt
      checks_metal: PASS checks-scan, checks-reset, checks-latency, checks-readpath,
        checks-vt, checks-bist, checks-spares-metal
      flat timing, setup at SS / hold at SS / hold at FF: func and mbist
        +0.018 / +0.031 / +0.013, shift setup +3.679; Result: PASS
    make signoff: every step passed

The 1.0 to 1.4 GDS equal their released checksums (``released``, 1.4's
slice ``967d5447`` and top ``869addd5`` now among them). The revision stage
passed ``frozen`` alone (18 of 18 items, base layers and every layer from
V3 and M4 up unchanged), and each stage's own comparison passed::

    eco_def: PASS 1 listed nets on M1,M2,M3,V1,V2, every other net as before
    eco_def: PASS 55 listed nets on M1,M2,M3,M4,V1,V2,V3, every other net as before

The 1.4.1 top's GDS (``913cd059``) equals that of the working build of run
40. Both equivalence proofs of the 1.4.1 top ended ``EQUIVALENT``.
``frozen`` of the 1.4.1 sign-off passed 16 of 16 items and ``record`` 20 of
20 against the rows that run 40 wrote.

1 Release 1.4.1 against 1.4
---------------------------

``scripts/release_table.py`` on the sign-off folders of run 38 (1.4) and
this run gives:

============================  ==================  ==================  ================  ==================
Figure                        Slice 1.4 (run 38)  Slice 1.4 (run 41)  Top 1.4 (run 38)  Top 1.4.1 (run 41)
============================  ==================  ==================  ================  ==================
Period (ns)                   1.000               1.000               1.000             1.000
Setup func, SS / FF (ns)      +0.072/+0.222       +0.072/+0.222       +0.018/+0.239     +0.018/+0.238
Setup mbist, SS / FF (ns)     +0.072/+0.222       +0.072/+0.222       +0.018/+0.239     +0.018/+0.238
Setup shift, SS / FF (ns)     +2.418/+2.660       +2.418/+2.660       +3.678/+4.037     +3.677/+4.037
Hold func, SS / FF (ns)       +0.033/+0.013       +0.033/+0.013       +0.031/+0.013     +0.031/+0.013
Hold mbist, SS / FF (ns)      +0.033/+0.013       +0.033/+0.013       +0.031/+0.013     +0.031/+0.013
Hold shift, SS / FF (ns)      +0.033/+0.013       +0.033/+0.013       +0.031/+0.013     +0.031/+0.013
Cells placed                  13,440              13,440              47,156            47,156
Cell area (um2)               2,009.9             2,009.9             6,638.8           6,638.8
Power at the workload (mW)    14.48               14.48               128.25            128.25
Workload energy (nJ)          254.0               254.0               23,770.2          23,770.7
IR drop VDD / VSS (%)         0.10/0.09           0.10/0.09           0.43/0.47         0.43/0.47
Clock skew (ps)               16.9                16.9                42.0              42.0
Lines / branches covered (%)  100.00/98.9         100.00/98.9         98.06/94.7        98.66/95.4
Mutants, all / control (%)    93.3/95             93.3/95             86.7/85           86.7/85
BIST cycles (bench)           2,564               2,564               2,360             2,360
Step cycles, longest          .                   .                   42                42
Workload problem time (ns)    .                   .                   183,597           183,597
============================  ==================  ==================  ================  ==================

The 1.4.1 configuration names the final netlist as ``files.synth``, since
no synthesis made it, so the "cells synthesized" row is left out. The
project's own figures of this run, with the endpoints of run 40 (the same
GDS), follow.

============================================  ===================  =====================
Figure                                        Top 1.4 (run 38)     Top 1.4.1 (run 41)
============================================  ===================  =====================
Endpoints within 50 ps of the worst, SS       104                  104 (run 40)
Flat timing setup SS / hold SS / hold FF (ns) +0.018/+0.031/+0.013 +0.018/+0.031/+0.013
Scan chains                                   88 of 179 to 322     88 of 179 to 323
                                                                   (``scan_in[79]``,
                                                                   now inverting)
Spare cells unused (tie cells aside)          588 of 588           564 of 588
Farthest register from a complete cluster     18.21 um             34.36 um (20 beyond
                                                                   30 um)
Nets changed from 1.4 (ECO record)            .                    57 (24 new, 32
                                                                   rewired, 1 removed)
Layers changed from 1.4 (ECO record)          .                    M1, V1, M2, V2, M3,
                                                                   V3, M4
============================================  ===================  =====================

2 Hand-off and results
----------------------

After ``make signoff``, ``make handoff`` ran in the same clone with nothing
copied in, in 30 s: every release folder passed its manifest, the 1.2, 1.3
and 1.4 tops' typical views taking their power from the committed figures
of runs 35 and 38, and ``release_1.4.1`` held 18 views and 25 files, the
spare map and the ECO record among them. ``make results-metal
RESULTS_RUN=41`` wrote ``results/release_1.4.1/`` (8.1 minutes).

3 Not checked
-------------

``make signoff-all`` was not run. Sign-off's DRC ran on its sampled windows
(187 of 935). Scan capture was not simulated. The endpoint count comes
from run 40's timing report on the same layout, not from this clone.
