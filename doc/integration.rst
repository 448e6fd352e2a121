==============================
Ulithi-SVD integration notes
==============================

Ulithi-SVD is delivered as one top-level block, ``ulithi_svd``, that
contains eight instances of one hardened rotation slice, ``svd_slice``.
This document gives chip integration what it needs beyond the interface
specification: the hand-off views, the slice's port budgets and pin order,
the BIST macro map, and the limits of the delivered results.

1 Hand-off views
================

Chip integration receives the views of both levels from ``make handoff``.
The target builds the layout and views of the slice and the top
(``gds-slice``, ``views-slice``, ``gds-top`` and ``views-top``), copies them
into ``build/handoff/`` with one folder for each level and writes a
manifest. Nothing in the folder is committed.

The folder holds the following files.

==============  =================  =================  =====================================================
Level           View               Corner or mode     File under ``build/handoff/``
==============  =================  =================  =====================================================
``svd_slice``   GDS                .                  ``svd_slice/svd_slice.gds``
``svd_slice``   LEF abstract       .                  ``svd_slice/svd_slice.lef``
``svd_slice``   Netlist with scan  .                  ``svd_slice/svd_slice.v``
``svd_slice``   Liberty            SS (slow)          ``svd_slice/svd_slice_slow.lib``
``svd_slice``   Liberty            TT (typical)       ``svd_slice/svd_slice_typical.lib``
``svd_slice``   Liberty            FF (fast)          ``svd_slice/svd_slice_fast.lib``
``svd_slice``   SPEF               SS (slow)          ``svd_slice/svd_slice_slow.spef``
``svd_slice``   SPEF               TT (typical)       ``svd_slice/svd_slice_typical.spef``
``svd_slice``   SPEF               FF (fast)          ``svd_slice/svd_slice_fast.spef``
``svd_slice``   SDC                func               ``svd_slice/constraints/svd_slice_func.sdc``
``svd_slice``   SDC                mbist              ``svd_slice/constraints/svd_slice_mbist.sdc``
``svd_slice``   SDC                shift              ``svd_slice/constraints/svd_slice_shift.sdc``
``svd_slice``   Sourced SDC        all modes          ``svd_slice/constraints/svd_slice_common.sdc``
``svd_slice``   Sourced SDC        all modes, view    ``svd_slice/constraints/svd_slice_chain.sdc``
``svd_slice``   Budget procedures  all modes, view    ``svd_slice/constraints/sdc.tcl``
``svd_slice``   View SDC           all corners        ``svd_slice/view_constraints/svd_slice.sdc``
``svd_slice``   Sourced view SDC   all corners        ``svd_slice/view_constraints/svd_slice_common.sdc``
``ulithi_svd``  GDS (merged)       .                  ``ulithi_svd/ulithi_svd.gds``
``ulithi_svd``  LEF abstract       .                  ``ulithi_svd/ulithi_svd.lef``
``ulithi_svd``  Netlist with scan  .                  ``ulithi_svd/ulithi_svd.v``
``ulithi_svd``  Liberty            SS (slow)          ``ulithi_svd/ulithi_svd_slow.lib``
``ulithi_svd``  Liberty            TT (typical)       ``ulithi_svd/ulithi_svd_typical.lib``
``ulithi_svd``  Liberty            FF (fast)          ``ulithi_svd/ulithi_svd_fast.lib``
``ulithi_svd``  SPEF               SS (slow)          ``ulithi_svd/ulithi_svd_slow.spef``
``ulithi_svd``  SPEF               TT (typical)       ``ulithi_svd/ulithi_svd_typical.spef``
``ulithi_svd``  SPEF               FF (fast)          ``ulithi_svd/ulithi_svd_fast.spef``
``ulithi_svd``  SDC                func               ``ulithi_svd/constraints/ulithi_svd_func.sdc``
``ulithi_svd``  SDC                mbist              ``ulithi_svd/constraints/ulithi_svd_mbist.sdc``
``ulithi_svd``  SDC                shift              ``ulithi_svd/constraints/ulithi_svd_shift.sdc``
``ulithi_svd``  Sourced SDC        all modes          ``ulithi_svd/constraints/ulithi_svd_common.sdc``
``ulithi_svd``  Sourced SDC        all modes, view    ``ulithi_svd/constraints/ulithi_svd_streams.sdc``
``ulithi_svd``  Sourced SDC        all modes, view    ``ulithi_svd/constraints/ulithi_svd_apb.sdc``
``ulithi_svd``  Sourced SDC        func, mbist        ``ulithi_svd/constraints/ulithi_svd_scan_ports.sdc``
``ulithi_svd``  Sourced SDC        func, mbist, view  ``ulithi_svd/constraints/ulithi_svd_crossings.sdc``
``ulithi_svd``  Budget procedures  all modes, view    ``ulithi_svd/constraints/sdc.tcl``
``ulithi_svd``  View SDC           all corners        ``ulithi_svd/view_constraints/ulithi_svd.sdc``
``ulithi_svd``  Sourced view SDC   all corners        ``ulithi_svd/view_constraints/ulithi_svd_common.sdc``
.               Manifest           .                  ``MANIFEST.txt``
==============  =================  =================  =====================================================

The slow, typical and fast views are the kit's SS corner at 0.63 V and
100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The kit has one set
of extraction rules, so the three SPEF files of a level differ only in
rounding. Each corner's Liberty view is written in a session of its own,
so that the fast view keeps the fast clock-to-output delays. The view SDC,
which every Liberty view was written with, is the flow's SDC without port
drivers, derates and clock uncertainty, because the level above applies its
own to every arc of the view.

The constraints are read with ``build/handoff/`` as the working directory,
as the project reads its own from the repository's root. Every ``source``
path in them is rewritten to a file inside the folder. The port budgets
need ``sdc.tcl``, the sign-off command's procedures that set a delay
against the mean clock arrival, so each level's folder holds a copy.

``MANIFEST.txt`` names the commit that the views were built from, followed
by ``+modified`` where the work tree differed from it. It then gives one
line for each other file in the folder: its SHA-256, its size in bytes and
its path. The target fails and writes no manifest if an expected view is
missing, empty or made for the other level, or if a ``source`` path leads
outside the folder. A copy of the folder can be checked against the
manifest from inside it::

   awk '!/^#/ {print $1 "  " $3}' MANIFEST.txt | sha256sum -c

The register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``, which have an abstract and a typical timing view
only. Their GDS holds no layout, so the merged GDS leaves them as empty
cells to be filled by the memory's own layout.

2 Slice port budgets
====================

One set of budgets holds in all eight slice instances. The budgets count
from the mean clock arrival at the slice's registers, and every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF at both levels.

==========================  ============  ==============  ==============
Ports                       Modes         Input (ns)      Output (ns)
==========================  ============  ==============  ==============
``chain_in_*``              func, mbist   0.0 to 0.70     .
``core_rst_n``              func, mbist   0.0 to 0.70     .
``chain_out_*``             func, mbist   .               -0.035 to 0.70
``scan_*``                  shift         0.0 to 7.0      0.0 to 7.0
==========================  ============  ==============  ==============

The output minimum of -0.035 ns makes every slice hold its chain outputs at
least 35 ps past the mean clock arrival. That covers the 20 ps allowed
between slice clock pins, the 8 ps hold uncertainty and the variation of
the unshared clock branches, so the hop between two slices needs no repair
at the top. An inter-slice hop is then at most 2 x 0.44 ns plus 12 um of
wire inside one 1.176 ns period.

3 Slice pin order
=================

The slice is 54.000 x 125.280 um. The chain pins stand on M4 at a pitch of
0.288 um, at equal heights on both edges, so that the top joins each hop
with straight wires. Power pins are M6 straps across the slice.

=====  =====  ==================================================================
Edge   Layer  Order
=====  =====  ==================================================================
West   M4     ``chain_in_valid`` at y = 2.592 um, then ``chain_in_op[0:2]``, then
              ``chain_in_data[0:63]`` up to y = 21.888 um
East   M4     ``chain_out_valid``, ``chain_out_op[0:2]``, ``chain_out_data[0:63]``
              at the same heights as the matching west pins
South  M5     From west to east: ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``,
              ``scan_out[3]``, ``test_mode``, ``scan_en``, ``core_clk``,
              ``core_rst_n``, ``bist_mode``, ``scan_in[4]``, ``scan_out[4]`` to
              ``scan_in[7]``, ``scan_out[7]``
=====  =====  ==================================================================

4 BIST macro map
================

``BIST_RESULT0`` and ``BIST_RESULT1`` report one fail bit per macro. Macro
6s + j is local macro j of slice s, and macro 48 is the top's own register
file. The table gives each macro's instance and the lower left corner of
its placement in the top (slices at the pitch of the placed top, run 10).

=====  ================================================  ========================  =========  =========
Macro  Instance                                          Contents                  x (um)     y (um)
=====  ================================================  ========================  =========  =========
0      ``u_slice_0.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     6.264      128.016
1      ``u_slice_0.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    6.264      94.416
2      ``u_slice_0.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     6.264      60.816
3      ``u_slice_0.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     49.734     128.016
4      ``u_slice_0.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    49.734     94.416
5      ``u_slice_0.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     49.734     60.816
6      ``u_slice_1.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     72.120     128.016
7      ``u_slice_1.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    72.120     94.416
8      ``u_slice_1.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     72.120     60.816
9      ``u_slice_1.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     115.590    128.016
10     ``u_slice_1.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    115.590    94.416
11     ``u_slice_1.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     115.590    60.816
12     ``u_slice_2.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     137.976    128.016
13     ``u_slice_2.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    137.976    94.416
14     ``u_slice_2.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     137.976    60.816
15     ``u_slice_2.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     181.446    128.016
16     ``u_slice_2.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    181.446    94.416
17     ``u_slice_2.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     181.446    60.816
18     ``u_slice_3.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     203.832    128.016
19     ``u_slice_3.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    203.832    94.416
20     ``u_slice_3.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     203.832    60.816
21     ``u_slice_3.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     247.302    128.016
22     ``u_slice_3.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    247.302    94.416
23     ``u_slice_3.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     247.302    60.816
24     ``u_slice_4.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     269.688    128.016
25     ``u_slice_4.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    269.688    94.416
26     ``u_slice_4.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     269.688    60.816
27     ``u_slice_4.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     313.158    128.016
28     ``u_slice_4.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    313.158    94.416
29     ``u_slice_4.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     313.158    60.816
30     ``u_slice_5.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     335.544    128.016
31     ``u_slice_5.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    335.544    94.416
32     ``u_slice_5.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     335.544    60.816
33     ``u_slice_5.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     379.014    128.016
34     ``u_slice_5.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    379.014    94.416
35     ``u_slice_5.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     379.014    60.816
36     ``u_slice_6.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     401.400    128.016
37     ``u_slice_6.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    401.400    94.416
38     ``u_slice_6.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     401.400    60.816
39     ``u_slice_6.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     444.870    128.016
40     ``u_slice_6.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    444.870    94.416
41     ``u_slice_6.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     444.870    60.816
42     ``u_slice_7.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     467.256    128.016
43     ``u_slice_7.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    467.256    94.416
44     ``u_slice_7.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     467.256    60.816
45     ``u_slice_7.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     510.726    128.016
46     ``u_slice_7.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    510.726    94.416
47     ``u_slice_7.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     510.726    60.816
48     ``u_bd_ram.u_sram.u_macro``                       B (64 x 64)               5.184      7.296
=====  ================================================  ========================  =========  =========

In each slice, bank 0 stands on the west edge mirrored (MY) and bank 1 on
the east edge unmirrored, so both face the datapath between them. The top's
register file stands in MY at the strip's west end.

5 Clocks, resets and test
=========================

``core_clk`` and ``apb_clk`` each pass a clock mux at the top's clock root
that selects ``test_clk`` when ``test_mode`` is high. The slices receive the
muxed core clock on ``core_clk``. The top's clock tree is balanced against
the slice's insertion delay given by its Liberty views
(``max_clock_tree_path``, about 162 ps slow and 99 ps fast), with at most
20 ps between slice clock pins.

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the top and pass
two-flop synchronizers. The slice's ``core_rst_n`` is synchronous, from the
top's reset pipeline. ``test_mode`` and ``bist_mode`` are static and may
change only while ``core_rst_n`` is asserted.

The scan ports are 88 bits wide at the top: eight chains per slice (bits
8s to 8s+7 for slice s) and 24 of the top's own (bits 64 to 87). Bit 64
carries the APB-domain flops and bits 65 to 87 the core's, so outside scan
shift ``scan_in[64]`` and ``scan_out[64]`` are timed against ``apb_clk``
and the other scan bits against ``core_clk``.

6 Power
=======

The block is fed on M9 at the top. The IR-drop limit of 3% per rail is
shared as 1.0% for the slice and 2.0% for the top, since their drops add.
Static IR drop is computed with 1.5 mW for each slice macro and 1 mW for
the top's, on top of the register files' own Liberty power, so power and
IR figures that include the register files are estimates.

The top's drop of 1.21% (VDD) and 1.34% (VSS) at 331.8 mW (sign-off, run
17) assumes bumps on a 50 um grid for each rail, VSS half a pitch from VDD
both ways and the pattern centred on the die, each 16 um pad landing on
the M9 straps of its rail beneath it (1.6 um wide, every 5.4 um).
``flow/ulithi_svd/bumps.py`` writes the feed points from the top's DEF. A
chip bump plan with a coarser pitch or smaller pads needs the drop
computed again; the slice's own 0.23% adds to the top's.
