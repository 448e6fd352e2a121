Run 02: flow budget of the static test pins
===========================================

The slice was synthesized and placed again after the flow constraints took the
outside delay off the static test pins, the scan enable and the scan ports
(run 01). Everything else was as in run 01.

1 Figures
---------

The slack and area before and after the change are compared below at the slow
corner, for the functional and BIST modes.

===============================  ==========  ==========
Figure                           Run 01      Run 02
===============================  ==========  ==========
Netlist cells                    10,730      10,657
Placed cells (no taps)                       11,566
Setup after placement (ns)       +0.116      +0.135
Setup after the tree (ns)        +0.036      +0.089
Hold after the tree (ns)         +0.009      +0.009
Design area after placement      3,528       3,520
SLVT share of placed cells                   0.8%
===============================  ==========  ==========

Shift mode placed at +2.439 ns. The flow constraints themselves read +0.135 ns
after placement, so repair now works on the same paths as sign-off's modes.

2 Diagnosis
-----------

The worst path is still the rotator's final adder (``u_rot.u_carry_save`` to
``u_rot.u_result``), a chain of full adders with no RTL fault. The outline is
53.568 x 123.120 um at 52.8% of a 3,280 um2 netlist, smaller than the plan's
64 x 150 um because the slice has 10,700 cells rather than 25,000.

3 Early sign-off
----------------

``signoff run signoff/svd_slice.toml --early build/svd_slice/placed.def``
passed lock, placement (taps), exceptions and constrained, and failed sdc::

    fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    fail input_delay/shift: chain_in_data[0], ...: no [[timing.port]] gives input_ns

The scan ports are timed in the functional and BIST modes on the chain budget,
and the chain ports in shift, and the sign-off configuration gives budgets for
neither. With ``[[timing.port]]`` entries for both added to a copy of the
configuration, the same early run passed sdc (29 of 29) and ended PARTIAL.

4 Not checked
-------------

Routing, extraction and the fast corner after routing were not run.
