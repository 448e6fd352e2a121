Run 03: top trial synthesis
===========================

The first complete top RTL was synthesized with ``svd_slice`` as a black box
and the top's flow constraints, and the constraints of all three modes were
judged early on that netlist.

1 Figures
---------

Synthesis gave the following netlists, before and after the flow constraints
took the outside delay off the static test pins. The counts leave out the
eight slices and the register file, and the RTL changed slightly between the
two runs.

==============  ==========  ==========
Figure          First       Second
==============  ==========  ==========
Cells           25,675      25,508
Flops           7,402       7,369
SLVT share      1.0%        1.6%
Area (um2)      4,305       4,292
Setup (ns)      -0.041      -0.036
==============  ==========  ==========

With eight slices of 10,657 cells the die holds about 111,000 cells, within
the ceilings of 38,000 for the top and 50,000 for a slice.

2 Diagnosis
-----------

Both setup figures are synthesis's own estimates before layout. The first ran
from ``test_mode`` through the reset synchronizer's test bypass, on the stream
budget that the flow constraints then gave the static pins. The second runs
from ``apb_rst_n`` through two cells to ``u_cfg_cdc.u_apb_rst_sync.u_stage1/D``,
required 54 ps before the clock edge. Synthesis times this path on the 8 ps that separates an apb_clk edge from the
nearest core_clk edge, not on the crossing's 1.176 ns bound. OpenSTA applies
the bound to the same netlist and constraints and reads +0.664 ns on the
crossings. No RTL change follows from it.

The early check passed lock, constrained and exceptions, and failed sdc on
ports that are timed in a mode for which the sign-off configuration gives no
budget::

    fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    fail input_delay/shift: apb_paddr[0], ...; apb_rst_n, core_rst_n; m_axis_tready, s_axis_tdata[0], ...

With budgets for those ports and modes added to a copy of the sign-off
configuration, the same early run passed sdc (31 of 31).

3 Not checked
-------------

The slices' paths, the unconstrained endpoints behind them and their clock
pins were not judged, because their Liberty views do not exist yet.
