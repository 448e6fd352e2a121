Run 34: release 1.3 sign-off from a fresh clone, stopped by a full disk
=======================================================================

``make signoff`` of commit 71ebc4e ran in a fresh clone with an empty
``build/``, on 4 layout threads and 8 sign-off jobs, from 21:24. It built
every level (1.0 slice and top, 1.1 top, 1.2 and 1.3 levels), compared the
1.0, 1.1 and 1.2 GDS with the released checksums, proved all six netlists,
passed every floorplan check, and gave SIGNOFF PASS on six of the seven
configurations. The machine's disk then filled while the 1.1 top's
sign-off ran (bench, slack and corners had passed), and the run stopped
with no verdict on it and without the project's checks and flat timings.
The summary reads:

    Sign-off of commit 71ebc4e, 4 layout threads, 8 sign-off jobs
    PASS  layout             307 s
    PASS  layout_irq          98 s
    PASS  layout_gated       370 s
    PASS  layout_fast        315 s
    PASS  released             1 s
    PASS  equiv_slice          4 s
    PASS  equiv_irq           18 s
    PASS  equiv_slice_gated     4 s
    PASS  equiv_top_gated     14 s
    PASS  equiv_slice_fast     4 s
    PASS  equiv_top_fast      14 s
    PASS  floorplan          111 s
    PASS  floorplan_gated    117 s
    PASS  floorplan_fast     100 s
    PASS  svd_slice          495 s
    PASS  svd_slice_fast     551 s
    PASS  svd_slice_gated    551 s
    PASS  ulithi_svd        3285 s
    PASS  ulithi_svd_fast   3462 s
    PASS  ulithi_svd_gated  3529 s

The 1.3 GDS came out as in the working build (slice bb0f27c7, top
8834a4ea), and the 1.3 top passed all 32 of its checks, ``record`` among
them against the second top's figures of run 33, and ``goals``: period
1.000 ns, a 42-cycle step, the workload problem in 183,597 ns (85.0% of
1.2's 215,910 ns) and 128.48 mW. The three top sign-offs side by side took
45 of the 47 GB and 55 to 59 minutes each.

The following table compares the 1.2 and 1.3 levels as this run signed
them off (``scripts/release_table.py``).

============================  =============  =============  =============  =============
Figure                        Slice 1.2      Slice 1.3      Top 1.2        Top 1.3
============================  =============  =============  =============  =============
Period (ns)                   1.176          1.000          1.176          1.000
Setup func, SS / FF (ns)      +0.127/+0.248  +0.065/+0.214  +0.049/+0.320  +0.018/+0.238
Setup mbist, SS / FF (ns)     +0.127/+0.248  +0.065/+0.214  +0.049/+0.320  +0.018/+0.238
Setup shift, SS / FF (ns)     +2.111/+2.473  +2.398/+2.653  +2.854/+3.781  +3.116/+3.941
Hold func, SS / FF (ns)       +0.033/+0.013  +0.033/+0.013  +0.031/+0.012  +0.032/+0.013
Hold mbist, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013  +0.031/+0.012  +0.032/+0.013
Hold shift, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013  +0.031/+0.012  +0.032/+0.013
Cells synthesized             10,995         11,011         27,661         27,927
Cells placed                  13,146         13,345         44,395         44,656
Cell area (um2)               1,984.3        1,997.9        6,374.0        6,447.2
Power at the workload (mW)    13.79          14.54          120.67         128.48
Workload energy (nJ)          284.3          255.0          26,269.0       23,811.7
Workload run (ns)             20,621         17,535         217,695        185,340
IR drop VDD / VSS (%)         0.10/0.10      0.12/0.13      0.40/0.45      0.43/0.47
Clock skew (ps)               24.6           24.2           43.6           46.8
Port register spread (ps)     14.2           12.8           24.2           28.9
Lines / branches covered (%)  100.00/98.9    100.00/98.9    98.05/94.7     98.05/94.7
Mutants, all / control (%)    93.3/95        93.3/95        86.7/85        86.7/85
BIST cycles (bench)           2,564          2,564          2,398          2,360
Step cycles, longest          .              .              42             42
Workload problem (cycles)     .              .              183,597        183,597
Workload problem time (ns)    .              .              215,910        183,597
============================  =============  =============  =============  =============

Not run here: the 1.1 top's sign-off to its end, ``checks``,
``checks-irq``, ``checks-gated``, ``checks-fast`` and the four flat
timings. ``checks-fast`` was started by hand beside the run and stopped on
the full disk too. The own checks and flat timing of the third 1.3 top
(with the read path fix) have therefore not been seen to pass; on the
second top every own check but the read path passed (run 33). The hand-off
(``make handoff``) was not run.
