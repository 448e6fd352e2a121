Run 01: slice trial synthesis and placement
===========================================

The first complete slice RTL was synthesized with the flow constraints and
taken through floorplan, scan swap, scan stitching, global and detailed
placement, and a trial clock tree. Timing was read at the slow corner with 5%
derates, 10% on the register files and 35 ps of setup uncertainty.

1 Figures
---------

Synthesis gave the following netlist.

==============  ========
Figure          Value
==============  ========
Cells           10,730
Flops           1,832
Clock gates     24
SLVT share      0.3%
Area (um2)      3,256
==============  ========

The outline came out at 54.000 x 123.120 um, with a core of 51.840 x
120.960 um at 52.5% utilization. The scan swap replaced all 1,832 flops, and
the stitch built 8 chains of 229 flops.

The slack after each stage is listed below for the functional and BIST modes,
which agree.

==========  ===========  ==========
Stage       Setup (ns)   Hold (ns)
==========  ===========  ==========
Placement   +0.116       -0.000
Clock tree  +0.036       +0.009
==========  ===========  ==========

2 Diagnosis
-----------

The worst placed path in every mode is the rotator's final adder, from
``u_rot.u_carry_save.q[158]`` to ``u_rot.u_result.q[53]`` through 34 cells,
mostly ``FAx1`` in a carry chain, at an arrival of 997 ps. It meets the target
and is not an RTL fault. After the clock tree the flow's repair stopped short
at -0.003 ns on a path that no sign-off mode has, from the ``bist_mode`` port
to ``u_bank1.g_macro[2].u_ram.u_macro/wen_in``.

The flow constraints gave the static pins ``test_mode`` and ``bist_mode`` the
chain's 0.70 ns input delay on the core clock, so repair spent area on the
BIST select of 384 collar multiplexers, which is constant in every mode.

3 Fix
-----

The flow constraints now give the static test pins, the scan enable and the
scan ports no outside delay on the core clock (run 02). Hold on them keeps the
same 0 ns bound as in shift.

4 Not checked
-------------

Routing, extraction and the fast corner's hold after the tree were not run.
The register files have a typical view only, so every figure that passes
through them is an estimate.
