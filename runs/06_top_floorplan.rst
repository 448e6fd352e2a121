Run 06: first top floorplan and placement
=========================================

The top was placed on the floorplan scripts of ``flow/ulithi_svd`` with
``make place-top`` and ``make report-top`` at four threads. The slice views
did not exist yet, so ``SLICE_VIEWS`` pointed at an abstract and timing views
written from the placed slice of run 04 (``3_place``, estimated parasitics,
ideal clocks). Every figure that involves a slice path is therefore an
estimate. A first placement of the run 03 netlist on the same scripts is
given beside it for comparison.

1 Floorplan
-----------

The outline follows from the slice's abstract (53.568 x 123.120 um), as the
floorplan script prints it::

    floorplan: 8 slices of 53.568 x 123.120 um, pitch 65.472 um, channel 11.904 um
    floorplan: die 522.288 x 166.050 um (3.15:1), strip 32.040 um

The channel is 12 um rounded down to the 0.192 um grid that keeps the slices'
pins on the top's tracks. The slices stand in one R0 row flush with the
core's west, north and east edges, and the register file stands in MY at the
strip's west end. The placer put the units along the strip in the planned
order, from ``u_bd_ram`` at the west end through ``u_axis_rx``, ``u_chase``
and ``u_chain_src``, the clock muxes, reset synchronizers and APB registers
in the middle, to ``u_axis_tx`` at the east end.

2 Results
---------

Timing was read with estimated parasitics and ideal clocks at both corners
in each mode. The table gives both netlists (ns where not stated).

========================  ================  ================
Figure                    Run 03 netlist    Current netlist
========================  ================  ================
Synthesized cells         25,508            28,552
Flops                     7,369             7,538
Placed cells              32,179            36,528
Cell area (um2)           5,205             5,715
SLVT share, placed        6.9%              5.8%
func setup, slow          +0.109            +0.064
func setup, fast          +0.405            +0.406
func hold, slow           +0.009            +0.010
mbist setup, slow         +0.109            +0.064
shift setup, slow         +3.816            +3.807
TNS, every mode           0.000             0.000
========================  ================  ================

The requirement of -0.059 ns or better in func and mbist is met with 0.064 ns
to spare. Placement added 7,993 cells, most of them buffers that the
timing-driven global placement inserted; 1,054 of them buffer ``scan_en``.
The worst setup path of each group in func mode is listed below, and mbist
gives the same paths.

===================  ======  ==========================================================
Group                Slack   Path
===================  ======  ==========================================================
u_chase              0.064   ``rom_xu[32]`` to ``mem_wdata[53]``
u_axis_rx            0.209   ``s_axis_tvalid`` to ``state[1]``
u_bd_ram             0.210   ``u_mbist.u_seq.expect_2[1]`` to ``u_collar.fail``
u_chain_src          0.233   ``u_chase.fifo_head[0]`` to ``head_data_q[49]``
u_axis_tx            0.245   ``m_axis_tready`` to ``out_data[17]``
core_clk (ports)     0.258   ``u_axis_rx.tready_q`` to ``s_axis_tready``
path delay           0.283   ``core_rst_n`` to ``s_axis_tready``
u_mbist              0.387   ``u_core_rst_pipe.ctrl_q`` to ``u_seq.drain[1]``
slices               0.536   ``scan_in[57]`` to ``u_slice_7/scan_in[1]``
slice to slice       0.894   ``u_slice_0/chain_out_valid`` to ``u_slice_1/chain_in_valid``
===================  ======  ==========================================================

The early sign-off run on the placed DEF passed every group that it runs::

    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 213 s
    PASS  constrained  26 of 26 items passed, 213 s
    PASS  sdc          31 of 31 items passed, 214 s

3 Scan chains
-------------

The top has 16 chains of its own. The APB domain took one of them, with 151
flops, and the 7,387 core flops filled the other 15 with 493 each::

    scan: WARNING 7387 flops of core_clk in 15 chains of 493, over 400
    FAIL scan_chains      scan_in[65] holds 493 flops; scan_in[66] holds 493 flops; ...

The limit of 400 flops a chain needs at least 19 core chains and one APB
chain. With the 10% margin that the slice takes, the top needs 24 chains of
its own (about 321 core flops in each of 23 chains), so ``TOP_SCAN_CHAINS``
and the top's scan ports must grow. Every other floorplan check passed: pin
sides, macro orientations, the slice row, seven channels of 11.904 um under
soft blockages with no register in them, routing layers up to M7 with the
slice's pins, obstructions and supply pins on M6 or below, legal placement
and both supply grids.

4 Not checked
-------------

Slice paths rest on the trial views, hold was not repaired and no clock tree
was built, so the clock latencies between the top's flops and the slices'
clock pins are not yet in any figure.
