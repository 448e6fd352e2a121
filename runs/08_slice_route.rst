Run 08: slice routing and hold ECO
==================================

The clock tree database of run 07 was routed globally and in detail, filled,
and given a last hold repair on extracted wires in a scripted ECO stage
(``flow/svd_slice/eco.tcl``). The whole chain from synthesis to the hand-off
views took 70 s at eight threads.

1 Global route
--------------

Signals use M2 to M6 and clocks M4 to M6, with 25% of every layer kept back
for the detailed router. The first pass overflowed on about a hundred gcell
edges near the west register file column, and the congestion rounds cleared
them in three rounds. The final congestion report was::

    [INFO GRT-0096] Final congestion report:
    M2              113255         15874           14.02%             0 /  0 /  0
    M3              165952         64781           39.04%             0 /  0 /  0
    M4              119770         32459           27.10%             0 /  0 /  0
    M5              141074         41098           29.13%             0 /  0 /  0
    M6               99852         13853           13.87%             0 /  0 /  0
    Total           639903        168065           26.26%             0 /  0 /  0

Repair on the global routes added 246 hold buffers and left setup at
+104.9 ps, so detailed routing started from a met design.

2 Detailed route
----------------

The router reached zero violations in its fifth iteration::

    [INFO DRT-0199]   Number of violations = 1204.
    [INFO DRT-0199]   Number of violations = 239.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

It laid 95,399 um of wire and 128,678 vias, and 16,606 fill cells closed the
rows. Timed on extracted wires, the routed slice met setup by 118.8 ps at the
slow corner and hold by only 1.9 ps at the fast one. Sign-off's own timing
(``--only slack,clocks,electrical,parasitics,corners``) read +3.0 ps of hold,
on a chain input::

    Startpoint: chain_in_data[51] (input port clocked by core_clk)
    Endpoint: u_chain.in_data[51]$_DFF_P_
      0.0888 ^ u_rot.u_digits.q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1071 ^ u_chain.in_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0030   slack (MET)

The chain input's minimum delay of 0 counts from the register nearest the
mean arrival, and the capturing chain register is clocked 18 ps after it.
Flat timing at the top has read hold inside a block 4 to 6 ps worse than the
block alone, so 3 ps was too little to hand off.

3 ECO
-----

The ECO stage extracts the routed database at both corners and repairs hold
to the flow's 10 ps margin, and setup only where it fails. It then reroutes
what the repair touched and fills the rows again. The router took four
iterations to reach zero violations. The figures before and after the ECO are
compared below.

===============================  ===========  ===========
Figure                           Before       After
===============================  ===========  ===========
Setup, slow, flow (ps)           +118.8       +117.2
Hold, fast, flow (ps)            +1.9         +13.4
Setup, slow, sign-off (ps)       +130.3       +128.4
Hold, fast, sign-off (ps)        +3.0         +13.3
Endpoints under 10 ps of hold    7            0
Hold buffers added                            283
Cells resized                                 182
Design area (um2)                3,686        3,700
Router violations                0            0
===============================  ===========  ===========

The repair also padded paths that met the margin narrowly, hence the many
buffers for seven endpoints. Utilization rose from 58.0% to 58.2%.

4 Not checked
-------------

The kit has one set of RC rules, so the slow and fast corners share their
parasitics. The register files have a typical view only, and their paths are
estimates. The ECO stage's check on router violations was not seen to fail,
since the router left none.
