Run 35: release 1.3 signed off from a fresh clone
=================================================

``make signoff`` of commit 264cd1c ran in a fresh clone with an empty
``build/`` (a link to an empty cache folder), on 4 layout threads and 8
sign-off jobs, from 00:51 to 02:54 on 2026-12-24: 7,357 s (122.6
minutes). Every step passed. The summary reads (from
``build/signoff/logs/summary.txt``; the per-check lines of the four own
check steps and the flat timing lines are shortened here):

    Sign-off of commit 264cd1c, 4 layout threads, 8 sign-off jobs
    PASS  layout             320 s
    PASS  layout_irq         102 s
    PASS  layout_gated       311 s
    PASS  layout_fast        267 s
    PASS  released             0 s
    PASS  equiv_slice          4 s
    PASS  equiv_irq           13 s
    PASS  equiv_slice_gated     4 s
    PASS  equiv_top_gated     13 s
    PASS  equiv_slice_fast     4 s
    PASS  equiv_top_fast      12 s
    PASS  floorplan           87 s
    PASS  floorplan_gated     86 s
    PASS  floorplan_fast      86 s
    PASS  svd_slice          438 s
    PASS  svd_slice_fast     501 s
    PASS  svd_slice_gated    506 s
    PASS  ulithi_svd        2976 s
    PASS  ulithi_svd_gated  3155 s
    PASS  ulithi_svd_fast   3171 s
    PASS  checks_gated       105 s
    PASS  checks_fast         97 s
    PASS  flat_timing_gated   346 s
    PASS  flat_timing_fast   462 s
    PASS  ulithi_svd_irq    1846 s
    PASS  checks              59 s
    PASS  checks_irq          79 s
    PASS  flat_timing        326 s
    PASS  flat_timing_irq    324 s
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulithi_svd_irq: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS svd_slice_gated: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_gated: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS svd_slice_fast: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_fast: 32 passed; not applicable: antenna, rebuilt
      checks, checks_irq, checks_gated, checks_fast: PASS checks-scan, checks-reset,
        checks-latency, checks-readpath, checks-vt, checks-bist (each of the four)
      flat timing, setup at SS / hold at SS / hold at FF, func (mbist the same):
        1.0 top +0.076 / +0.036 / +0.013    1.1 top +0.076 / +0.036 / +0.013
        1.2 top +0.049 / +0.031 / +0.012    1.3 top +0.022 / +0.032 / +0.013
      flat timing, shift setup at SS: +3.209, +3.210, +2.831, +3.108; Result: PASS (each)
    make signoff: every step passed

The 1.0, 1.1 and 1.2 GDS equal their released checksums (``released``),
and the 1.3 GDS came out as in runs 33 and 34 (slice ``bb0f27c7``, top
``8834a4ea``, the first eight hex digits of SHA-256). The build folder
held 29 GB after the run and the steps of section 4.

1 Release 1.3 against 1.2
-------------------------

``scripts/release_table.py`` on the four sign-off folders of this run
gives the same table as run 34:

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

The worst paths in sign-off's ``slack`` check of the 1.3 top at SS, func
and mbist alike:

    output_setup/func/SS  0.017633 ns, core_rst_n to s_axis_tready
    setup/func/SS         0.022381 ns, u_chase.u_fma.s4_result[23]$_DFF_P_/QN
                                       to u_chase.cosine_hold[22]$_DFFE_PP_/D
    hold/func/FF          0.013142 ns, u_chase.u_fma.s2_addend_sticky$_DFF_P_/QN
                                       to u_chase.u_fma.s2_product_as_sticky$_DFF_P_/SI

So the least setup margin of 1.3 is the reset pin through the stream
gate to ``s_axis_tready`` (17.6 ps, under the kept 1.176 ns pin bound of
block specification section 13.1), and the least between registers is the
FMA result through ``rot_quant`` into ``cosine_hold`` (22.4 ps). In 1.2 the
same pin arc had 85.0 ps and the worst register path was FMA stage 2 into
``s3_leading`` (49.4 ps). In the 1.3 slice the worst setup at SS is
``u_ctrl.op_d[7]`` into the SEC-DED decoder's ``x_corrected_q`` (64.7 ps),
and hold at FF is 12.8 ps in ``u_bank0.u_forward``.

2 Endpoints near the worst and path classes
-------------------------------------------

``make report-classes-fast``, run after this sign-off in the same build,
times the signed-off 1.3 layouts by unit and path class with sign-off's
netlists and parasitics. It reproduces sign-off's worst slacks to 0.01 ps
in every mode and corner, with no failing endpoint. Against 1.2 (run 33,
``make report-classes-gated`` on the 1.2 layouts at 1.176 ns):

=============================================  =========  =========  =========  =========
Figure, func                                   Slice 1.2  Slice 1.3  Top 1.2    Top 1.3
=============================================  =========  =========  =========  =========
Endpoints within 50 ps of the worst setup, SS  40         118        101        125
Endpoints within 50 ps of the worst hold, FF   4,008      3,966      13,316     13,572
=============================================  =========  =========  =========  =========

Worst setup at SS of each class of the 1.3 top (ps): FMA stage 1 53.3,
stage 2 65.0, stage 3 53.2, stage 4 119.7; exponent unit and table into
``mem_wdata`` 35.0; ``rot_quant`` into ``cosine_hold`` 22.4; ``bd_ram`` and
collar 97.2; ``bd_ram``'s write gate enable 75.9; memory read 704.0;
chain, stream and ports 17.6 (``core_rst_n`` to ``s_axis_tready``); reset
into clock gates 213.5. Mbist gives the same figures, and shift has 3.116
ns of setup at SS.

3 Own checks and flat timing of the 1.3 top
-------------------------------------------

``make checks-fast`` passed on the final 1.3 layouts: every scan chain
(at most 400 flops), the four-state reset bench at a 0.5 ns half period,
latency (read to write-back 6 cycles, pass-through 2, longest step 38 in
the special test against its limit of 64), the memory read path (at most
1 cell on every read bit of the slice's six macros and the top's one, limit
3; the slice's netlist serves all eight instances, so all 49 macros), SLVT (slice 0.4%
of 13,345 cells, top 9.1% of 44,656) and BIST at 1.000 ns (2,360 cycles,
each stuck and mask fault reported on its own macro only). ``make
flat-timing-fast`` read both levels flat with each slice's parasitics:
setup +0.022 ns at SS, hold +0.032 ns at SS and +0.013 ns at FF in func
and mbist, shift +3.108 ns. Every chain hop between neighbouring slices
has +0.548 to +0.580 ns of setup at SS and +0.101 to +0.108 ns of hold at
FF.

4 After the run
---------------

In the same build: ``signoff run signoff/ulithi_svd_fast.toml --only
placement,routing,power,slack --record`` renewed the 1.3 top's figures in
``runs/signoff.csv`` (they were the second layout's; setup now 0.017633 ns),
``make handoff`` wrote ``build/handoff/release_1.3/`` (26 views, 37 files,
manifest passed), and ``make results-fast RESULTS_RUN=36`` (run 36, at the
commit that added the target, on this run's layouts) wrote
``results/release_1.3/``.

The mutant check of the 1.0, 1.2 and 1.3 tops left the same seven
survivors on all three (numbers 1, 12, 25, 26, 101, 104 and 105), 26 of 30
caught in the whole draw and 17 of 20 in control logic, ``bd_ram.v``'s
held-write hit among them (mutant 26, ``mem_ren`` stuck at 1). The 1.2
top's sign-off in the working build of run 33 had set that one aside (90.0%);
here the analysis that sets it aside did not decide it on any top. The top's benches cannot reach a held write, since the
engine never reads and writes one word in one cycle; the ``bd_ram``
write-order bench (``make test-units``, added after this run's commit)
catches it at the macro's pins.

5 Not checked
-------------

DRC ran on sign-off's sampled windows only. Power and IR drop rest on the
register files' typical-only views and the slice bench's enable duty, as
in 1.2. CI was not run in this clone; CI's own run at 264cd1c passed in
791 s.
