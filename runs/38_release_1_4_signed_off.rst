Run 38: release 1.4 signed off from a fresh clone
=================================================

``make signoff`` of commit 25f4963 ran in a fresh clone with an empty
``build/`` (a link to an empty cache folder), on 4 layout threads and 8
sign-off jobs, from 07:55 to 09:03 on 2026-12-24: 4,087 s (68.1 minutes).
From this run on, ``make signoff`` signs off the newest release and checks
the GDS of the earlier ones; ``make signoff-all`` keeps the sign-off of
every release. Every step passed. The summary reads (from
``build/signoff/logs/summary.txt``; the flat timing lines are shortened
here)::

    Sign-off of commit 25f4963, 4 layout threads, 8 sign-off jobs
    PASS  layout_released      977 s
    PASS  released               1 s
    PASS  layout_spare         284 s
    PASS  equiv_slice_spare      4 s
    PASS  equiv_top_spare       11 s
    PASS  floorplan_spare       86 s
    PASS  svd_slice_spare      314 s
    PASS  ulithi_svd_spare    1921 s
    PASS  checks_spare         136 s
    PASS  flat_timing_spare    354 s
    SIGNOFF PASS svd_slice_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_spare: 32 passed; not applicable: antenna, rebuilt
      checks_spare: PASS checks-scan, checks-reset, checks-latency, checks-readpath,
        checks-vt, checks-bist, checks-spares
      flat timing, setup at SS / hold at SS / hold at FF: func and mbist
        +0.018 / +0.031 / +0.013, shift setup +3.680; Result: PASS
    make signoff: every step passed

The 1.0, 1.1, 1.2 and 1.3 GDS equal their released checksums
(``released``, 1.3's slice ``bb0f27c7`` and top ``8834a4ea`` now among
them). The 1.4 GDS equals that of the working build of run 37 (slice
``967d5447``, top ``869addd5``, the first eight hex digits of SHA-256).
``record`` passed at both levels against the figures that run 37 wrote.

1 Release 1.4 against 1.3
-------------------------

``scripts/release_table.py`` on the sign-off folders of run 35 (1.3) and
this run gives:

============================  =============  =============  =============  =============
Figure                        Slice 1.3      Slice 1.4      Top 1.3        Top 1.4
============================  =============  =============  =============  =============
Period (ns)                   1.000          1.000          1.000          1.000
Setup func, SS / FF (ns)      +0.065/+0.214  +0.072/+0.222  +0.018/+0.238  +0.018/+0.239
Setup mbist, SS / FF (ns)     +0.065/+0.214  +0.072/+0.222  +0.018/+0.238  +0.018/+0.239
Setup shift, SS / FF (ns)     +2.398/+2.653  +2.418/+2.660  +3.116/+3.941  +3.678/+4.037
Hold func, SS / FF (ns)       +0.033/+0.013  +0.033/+0.013  +0.032/+0.013  +0.031/+0.013
Hold mbist, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013  +0.032/+0.013  +0.031/+0.013
Hold shift, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013  +0.032/+0.013  +0.031/+0.013
Cells synthesized             11,011         11,011         27,927         28,285
Cells placed                  13,345         13,440         44,656         47,156
Cell area (um2)               1,997.9        2,009.9        6,447.2        6,638.8
Power at the workload (mW)    14.54          14.48          128.48         128.25
Workload energy (nJ)          255.0          254.0          23,811.7       23,770.2
Workload run (ns)             17,535         17,535         185,340        185,340
IR drop VDD / VSS (%)         0.12/0.13      0.10/0.09      0.43/0.47      0.43/0.47
Clock skew (ps)               24.2           16.9           46.8           42.0
Port register spread (ps)     12.8           10.7           28.9           28.3
Lines / branches covered (%)  100.00/98.9    100.00/98.9    98.05/94.7     98.06/94.7
Mutants, all / control (%)    93.3/95        93.3/95        86.7/85        86.7/85
BIST cycles (bench)           2,564          2,564          2,360          2,360
Step cycles, longest          .              .              42             42
Workload problem (cycles)     .              .              183,597        183,597
Workload problem time (ns)    .              .              183,597        183,597
============================  =============  =============  =============  =============

The project's own figures, from ``make report-classes-fast`` (run 35's
layouts), ``make report-classes-spare`` (the run 37 layout, the same GDS),
the checks and the floorplan check of this run:

=======================================  ===========  ===========  =============  =============
Figure                                   Slice 1.3    Slice 1.4    Top 1.3        Top 1.4
=======================================  ===========  ===========  =============  =============
Setup TNS, every mode, SS and FF (ps)    0            0            0              0
Endpoints within 50 ps of the worst, SS  118          142          125            104
Flat timing setup SS / hold FF (ns)      .            .            +0.022/+0.013  +0.018/+0.013
SLVT share of cells                      0.4%         0.5%         9.1%           13.2%
Spare cells (clusters)                   .            195 (15)     .              637 (49)
Spares' share of the level's cells       .            1.45%        .              1.35%
Farthest register from a cluster         .            15.99 um     .              18.21 um
Starting utilization, spares aside       53.40%       53.40%       .              .
Spares' share of the slice core          .            0.32%        .              .
Final utilization (sign-off)             56.91%       57.09%       76.50%         76.74%
Leakage power at TT (mW)                 0.789        0.790        0.244          0.273
Scan chains (flops)                      8 (242-246)  8 (242-246)  88 (179-322)   88 (179-322)
Memory read cycle (cells)                1            1            1              1
Mutant survivors                         3            3            7              7
=======================================  ===========  ===========  =============  =============

The top's worst setup moved from the reset pin's path to ``s_axis_tready``
(17.6 ps in 1.3) to a register path into the exponent table's
``table_m`` (18.1 ps); the reset path has 77 ps after the reset tap stage
of run 37. The spares took no margin that the tables show: the slice
gained 7 ps, the top kept its 18 ps, and power fell by 0.06 and 0.23 mW,
since the layouts differ in more than the spares (a new synthesis at the
top, a new legalization in both). Leakage at TT rose by 0.3 uW in the
slice and 29 uW at the top, where the new synthesis has more SLVT cells;
the spares' own share is some 8 nW a cluster at TT by the kit's tables. The top's SLVT
share rose from 9.1 to 13.2%, within the 28% limit, from its new
synthesis and repair.

The mutant survivors are those of 1.3: in the slice the write gate's clock
inverted (13), ``upd_ctrl.v:124`` (18) and ``mbist_seq.v:58`` (103); at the
top 1, 12, 25, 26 (``bd_ram.v:47``), 101, 104 and 105.

2 After the run
---------------

In the same clone, ``make handoff`` wrote the views of every release; the
1.4 folder passed its manifest with 28 views and 39 files, the two spare
maps among them (195 and 645 rows). The new ``make signoff`` does not sign
off 1.2 and 1.3, whose typical views take their power from their sign-off
reports, so those four ``report.json`` files were copied in from run 35,
whose GDS this run's ``released`` step found equal byte for byte. ``make
results-spare RESULTS_RUN=38`` wrote the 1.4 scan shift, BIST and flat
timing results into ``results/release_1.4/``.

3 Not checked
-------------

The DRC deck ran on 36 of 78 windows in the slice and 187 of 935 at the
top, sign-off's default draw. Power and IR rest on the register files'
typical-only views and the assumed bump plan, as for 1.3. No metal-only
ECO was made on this layout, so the metal revision change and the use of
a spare are not shown by a run. ``make signoff-all`` was not run.
