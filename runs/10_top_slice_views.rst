Run 10: top placement on the routed slice's views
=================================================

Run 06 was repeated with ``make place-top`` and ``make report-top`` once the
slice's own hand-off views existed (``make views-slice``: abstract, and
Liberty for each corner from the routed slice). The top netlist is that of
run 06 (28,552 cells, 7,538 flops). Only the views changed.

1 Floorplan
-----------

The routed slice is 54.000 x 125.280 um, so the outline grew a little::

    floorplan: 8 slices of 54.000 x 125.280 um, pitch 65.856 um, channel 11.856 um
    floorplan: die 525.366 x 168.210 um (3.12:1), strip 32.040 um

2 Results
---------

The table compares both runs, with estimated parasitics and ideal clocks (ns
where not stated).

========================  ==============  ==================
Figure                    Run 06 (trial)  Run 10 (hand-off)
========================  ==============  ==================
Die (um)                  522.3 x 166.1   525.4 x 168.2
Channel (um)              11.904          11.856
Placed cells              36,528          36,632
Cell area (um2)           5,715           5,722
func setup, slow          +0.064          +0.107
func hold, slow           +0.010          +0.009
mbist setup, slow         +0.064          +0.107
shift setup, slow         +3.807          +3.820
Worst slice to slice hop  +0.894          +0.805
========================  ==============  ==================

The worst setup path of each group in func mode is listed below, and mbist
gives the same paths. The worst of them lies in the FMA pipeline, from the
addend's sign to the leading-zero count.

===================  ======  ==============================================================
Group                Slack   Path
===================  ======  ==============================================================
u_chase              0.107   ``u_fma.s2_sign_addend`` to ``u_fma.s3_leading[0]``
u_axis_rx            0.186   ``s_axis_tvalid`` to ``state[1]``
u_bd_ram             0.202   ``u_mbist.u_seq.expect_2[1]`` to ``u_collar.fail``
u_chain_src          0.245   ``pairs[3]`` to ``credits[5]``
u_axis_tx            0.249   ``u_out_fifo.rptr[0]`` to ``out_data[37]``
u_mbist              0.254   ``u_core_rst_pipe.ctrl_q`` to ``u_seq.drain[1]``
core_clk (ports)     0.260   ``u_axis_rx.tready_q`` to ``s_axis_tready``
path delay           0.307   ``core_rst_n`` to ``s_axis_tready``
slices               0.519   ``scan_in[0]`` to ``u_slice_0/scan_in[0]``
slice to slice       0.805   ``u_slice_3/chain_out_data[7]`` to ``u_slice_4/chain_in_data[7]``
===================  ======  ==============================================================

The requirement of -0.059 ns or better in func and mbist is met with 0.107 ns
to spare. The early sign-off run on ``build/ulithi_svd/placed.def``
(``--out build/ulithi_svd/early``) passed every group that it runs::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 251 s
    PASS  constrained  26 of 26 items passed, 251 s
    PASS  sdc          31 of 31 items passed, 252 s

3 Floorplan check
-----------------

``scripts/check_floorplan.py ulithi_svd`` passed every check but the scan
chains, which still hold 493 flops each, as run 06 explains::

    PASS channels         7 channels of 11.856 to 11.856 um, soft blockages, no registers
    FAIL scan_chains      scan_in[65] holds 493 flops; scan_in[66] holds 493 flops; ...
    PASS slice_layers     slice pins and obstructions on M6 or below, supply pins on M6

4 Not checked
-------------

No clock tree was built and hold was not repaired, so the slices' insertion
delay from the views' latency files is not yet balanced against the top's
flops. The slice's Liberty views come from its routed layout, while the
register files inside it have a typical view only.
