Run 33: release 1.3 layout of both levels at 1.000 ns
=====================================================

Release 1.3 is the 1.2 engine at a core_clk period of 1.000 ns
(Ulithi-SVD block specification, section 13). Its patch changes only the
constraints and a comment, and both levels were synthesized and laid out
again from the 1.2 RTL on the 1.0 floorplan in the working build, from
commit d23fcf2 (the patch) to 14e18f0 (the read path fix). Run 32 had
timed the signed-off 1.2 layouts with the same constraints: the slice
missed by 45.5 ps at 11 endpoints and the top by 126.6 ps at 350. No RTL
change was needed, since the layouts closed every class.

1 What the layout runs decided
------------------------------

*First layouts.* Synthesis at 1.000 ns met the period by its own estimate
with 84 more cells in the slice and 266 at the top. Both levels met
1.000 ns at the route stage (slice +75 ps, top +36 ps), and both passed
sign-off (slice +0.080 ns, top +0.058 ns, hold +0.013 ns at FF). The
slice's floorplan check failed, however:

    FAIL utilization      53.50% of the 54.000 x 120.960 um core in the netlist's cells and macros as placed (plan 53% within 0.5 points)

Synthesis had met the period by upsizing (3,316.0 um2 against 3,306.9 in
1.2).

*SLVT price.* Synthesis prices SLVT 40% above LVT. At 0.2, 0.1 and 0.0 it
gave 3,310.6, 3,308.7 and 3,307.0 um2 with 0.6, 1.0 and 5.8% SLVT. The
1.3 slice takes 0.1 (``SYNTH_SLVT_PRICE``, a setting of the synthesis
script whose default keeps every released netlist): 11,011 cells, 53.40%
placed, +58.6 ps at the route stage. It gains no setup by it. The top at
0.1 took 427 more cells and 6.1% SLVT for 15 ps against 16 ps at the route
stage, so it keeps 0.4. The top's slack fell from +36 to +16 ps at the
route stage with the new slice's views, with the same top netlist, and its
sign-off gave +0.023 ns.

*Reset into the stream gates.* With the reset pins' bound at one period,
the top's only failing path at the route stage was ``core_rst_n`` to
``s_axis_tready``, -111 ps. The pins are 366 um apart, the bound counts
from the pin's reference arrival, and 1.000 ns less that and the 0.47 ns
stream budget leaves about 0.14 ns. The reset pins keep 1.2's 1.176 ns,
which leaves 0.32 ns past the reference, tighter than the 0.495 ns that a
stream path would have (section 13.1). The path then has +77 ps at the
route stage.

*Scan trace.* The floorplan check of the second slice failed on chain 3
(``scan_in[3] after 198 flops leads to 0 places``): placement repair had
made one inverter on the chain a ``CKINVDCx16``, which the trace did not
follow. The trace now passes CKINV cells, the chain holds 246 flops, and a
copy of the placed DEF with that inverter's output cut still fails.

*Read path.* The project's read path check failed on the second top:

    FAIL read_path        u_bd_ram.u_sram.u_macro: 4 cells at most on 64 read bits (limit 3), worst rdata_out[12] with 1 gates and 3 buffers or inverters added by the layout: AO331x1 BUFx2 BUFx2 BUFx2; 3 added at most on any bit

Hold repair had buffered the net from ``bd_ram``'s read merge to its read
register, which the forward register shares with the macro's read data,
for the forward register's hold (29 ps at FF on its worst bit). The 1.3
top's clock tree hook now keeps the macro's read data nets and the read
register's data nets from repair, so hold buffers go on the forward
register's side. The third top passes with one cell on every bit, setup
+15 ps and hold +13 ps at the route stage, and its GDS is 8834a4ea.

*Checks at the grade's rate.* The BIST check ran the top bench at the
bench's default period and the four-state reset bench clocked
``core_clk`` at 1.176 ns (review finding 34). Both now run at 1.000 ns.

2 Before and after
------------------

The following tables compare the signed-off 1.2 levels (run 30) with the
1.3 slice as released and the second 1.3 top, each from its sign-off's
report in the working build (``scripts/release_table.py``). The third
top, which differs from the second only by the read path fix, was signed
off in run 34. Power is at TT on the workload runs at each level's own
period, with the register files' typical-only views and the
specification's fixed figure, so it is an estimate.

============================  =============  =============
Figure                        Slice 1.2      Slice 1.3
============================  =============  =============
Period (ns)                   1.176          1.000
Setup func, SS / FF (ns)      +0.127/+0.248  +0.065/+0.214
Setup mbist, SS / FF (ns)     +0.127/+0.248  +0.065/+0.214
Setup shift, SS / FF (ns)     +2.111/+2.473  +2.398/+2.653
Hold func, SS / FF (ns)       +0.033/+0.013  +0.033/+0.013
Hold mbist, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013
Hold shift, SS / FF (ns)      +0.033/+0.013  +0.033/+0.013
Cells synthesized             10,995         11,011
Cells placed                  13,146         13,345
Cell area (um2)               1,984.3        1,997.9
Power at the workload (mW)    13.79          14.54
Workload energy (nJ)          284.3          255.0
Workload run (ns)             20,621         17,535
IR drop VDD / VSS (%)         0.10/0.10      0.12/0.13
Clock skew (ps)               24.6           24.2
Port register spread (ps)     14.2           12.8
Lines / branches covered (%)  100.00/98.9    100.00/98.9
Mutants, all / control (%)    93.3/95        93.3/95
BIST cycles (bench)           2,564          2,564
============================  =============  =============

============================  =============  ===============
Figure                        Top 1.2        Top 1.3, second
============================  =============  ===============
Period (ns)                   1.176          1.000
Setup func, SS / FF (ns)      +0.049/+0.320  +0.023/+0.236
Setup mbist, SS / FF (ns)     +0.049/+0.320  +0.023/+0.236
Setup shift, SS / FF (ns)     +2.854/+3.781  +3.117/+3.942
Hold func, SS / FF (ns)       +0.031/+0.012  +0.032/+0.013
Hold mbist, SS / FF (ns)      +0.031/+0.012  +0.032/+0.013
Hold shift, SS / FF (ns)      +0.031/+0.012  +0.032/+0.013
Cells synthesized             27,661         27,927
Cells placed                  44,395         44,649
Cell area (um2)               6,374.0        6,444.9
Power at the workload (mW)    120.67         128.48
Workload energy (nJ)          26,269.0       23,812.2
Workload run (ns)             217,695        185,340
IR drop VDD / VSS (%)         0.40/0.45      0.43/0.47
Clock skew (ps)               43.6           48.1
Port register spread (ps)     24.2           30.3
Lines / branches covered (%)  98.05/94.7     98.05/94.7
Mutants, all / control (%)    90.0/85        86.7/85
BIST cycles (bench)           2,398          2,360
Step cycles, longest          42             42
Workload problem (cycles)     183,597        183,597
Workload problem time (ns)    215,910        183,597
============================  =============  ===============

The following figures come from the project's own reports on the same
layouts: endpoints within 50 ps of the worst setup at SS in func (``make
report-classes-gated`` with the 1.2 constraints, ``make
report-classes-fast``), the SLVT share (``make checks-fast``), the
starting utilization (floorplan check) and the gating report (``make
report-gating-fast``, the flow's extraction).

=============================================  =========  =========  =========  ================
Figure                                         Slice 1.2  Slice 1.3  Top 1.2    Top 1.3, second
=============================================  =========  =========  =========  ================
Endpoints within 50 ps of the worst setup      40         118        101        157
Endpoints within 50 ps of the worst FF hold    4,008      3,966      13,316     13,587
SLVT share of cells                            0.9%       0.4%       8.8%       9.1%
Starting utilization of the 1.0 core           53.34%     53.40%     .          .
Worst gating setup at SS (ps)                  728        565        151.5      63.4
=============================================  =========  =========  =========  ================

The worst setup paths in func at SS are, in the slice, the rotator's final
add (``u_rot.u_carry_save`` into ``u_rot.u_result``, 1.2: ``core_rst_n``
into a clock gate), and at the top the FMA result through ``rot_quant``
into ``cosine_hold`` (23.2 ps; 1.2: stage 2 into ``s3_leading``). Mbist has
the same worst paths, and shift the ``scan_en`` paths as in 1.2. The
worst hold at FF is 12.8 ps in the slice and 13.1 ps at the top. The
least gating setup is ``bd_ram``'s write gate at 63.4 ps in the flow's
extraction (77.3 ps in sign-off's, design review finding 35), against the
gate's own setup of about 90 ps that the slack already counts. Both 1.3
netlists are proved equal to the 1.3 RTL (``make equiv-slice-fast``,
``make equiv-top-fast``), and both placed levels pass the floorplan check.

3 Not checked
-------------

The flat timing of the 1.3 top and its own checks on the third top ran in
run 34 only. DRC ran on sign-off's sampled windows only. Power rests on
the slice bench's enable duty, as in 1.2. The top's mutant score is 86.7%
against 90% in 1.2 on the same draw: mutant 26 (``bd_ram.v:47``,
``mem_ren`` stuck at 1 in the held write's hit) survives at 1.000 ns where
1.2's run set it aside. The bench is locked, so no test was added, and it
stays listed.
