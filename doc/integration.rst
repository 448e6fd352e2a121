==============================
Ulithi-SVD integration notes
==============================

Ulithi-SVD is delivered as one top-level block, ``ulithi_svd``, that
contains eight instances of one hardened rotation slice, ``svd_slice``.
This document gives chip integration what it needs beyond the interface
specification: the hand-off views, the slice's port budgets and pin order,
the BIST macro map, clocks and resets, the scan and BIST sequences, the
power plan and the limits of the delivered results.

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
from the mean clock arrival at the slice's port registers (section 5), and
every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF at both
levels. In shift mode the clock on the slice's ``core_clk`` pin is
``test_clk``, which the top's clock mux passes through.

The timed ports have the following budgets.

==========================  ==================  ==============  ==============
Ports                       Modes               Input (ns)      Output (ns)
==========================  ==================  ==============  ==============
``chain_in_*``              func, mbist, shift  0.0 to 0.70     .
``core_rst_n``              func, mbist, shift  0.0 to 0.70     .
``chain_out_*``             func, mbist, shift  .               -0.035 to 0.70
``scan_in[*]``              func, mbist         0.0 to 0.70     .
``scan_out[*]``             func, mbist         .               0.0 to 0.70
``scan_in[*]``              shift               0.0 to 7.0      .
``scan_en``                 shift               0.0 to 7.0      .
``scan_out[*]``             shift               .               0.0 to 7.0
==========================  ==================  ==============  ==============

``test_mode`` and ``bist_mode`` are static in every mode, and ``scan_en``
is held low in func and mbist. Each mode sets them by case analysis, as
sections 7 and 8 give.

The output minimum of -0.035 ns makes every slice hold its chain outputs at
least 35 ps past the mean clock arrival. That covers the 20 ps allowed
between slice clock pins, the 8 ps hold uncertainty and the variation of
the unshared clock branches, so the hop between two slices needs no repair
at the top. An inter-slice hop is at most 2 x 0.44 ns plus the 12 um of wire
across a channel, inside one 1.176 ns period. In the flat timing of run 22
the worst hop has 0.749 ns of setup slack at SS. The 1.3 budgets at 1.000 ns
are given in section 13.

3 Slice pin order
=================

The slice is 56.160 x 123.120 um, and its core of 54.000 x 120.960 um is
inset by 1.080 um on every side (run 22). Every signal pin is a shape of
0.024 x 0.084 um on the die edge. The positions below are pin centres in
slice coordinates, read from the slice's abstract and equal in its final
DEF.

The chain pins stand on M4 at equal heights on both edges, so that the top
joins each hop with straight wires. They are placed as the following table
gives.

=====  =====  ==========  ========================================================
Edge   Layer  x (um)      Order from south to north
=====  =====  ==========  ========================================================
West   M4     0.042       ``chain_in_valid``, ``chain_in_op[0:2]``,
                          ``chain_in_data[0:63]``
East   M4     56.118      ``chain_out_valid``, ``chain_out_op[0:2]``,
                          ``chain_out_data[0:63]``
=====  =====  ==========  ========================================================

The 68 pins of each edge stand at a pitch of 0.288 um, from y = 1.500 um
(``valid``) to y = 20.796 um (``data[63]``).

The test, clock and reset pins are on M5 on the south edge, at y = 0.042
um. From west to east they are the following.

=================  ====  ==========
Pin                Dir   x (um)
=================  ====  ==========
``scan_in[0]``     in    1.740
``scan_out[0]``    out   5.244
``scan_in[1]``     in    8.796
``scan_out[1]``    out   12.300
``scan_in[2]``     in    15.804
``scan_out[2]``    out   19.308
``scan_in[3]``     in    22.812
``scan_out[3]``    out   26.316
``test_mode``      in    27.132
``scan_en``        in    27.612
``core_clk``       in    28.092
``core_rst_n``     in    28.572
``bist_mode``      in    29.052
``scan_in[4]``     in    29.820
``scan_out[4]``    out   33.324
``scan_in[5]``     in    36.876
``scan_out[5]``    out   40.380
``scan_in[6]``     in    43.884
``scan_out[6]``    out   47.388
``scan_in[7]``     in    50.892
``scan_out[7]``    out   54.396
=================  ====  ==========

The power pins are M6 straps across the core, from x = 1.080 um to
x = 55.080 um. Each rail has 28 straps, 0.288 um wide, repeating every
4.320 um. The lowest VSS strap is centred at y = 1.593 um and the lowest
VDD strap 0.384 um above it, at y = 1.977 um. The highest are VSS at
y = 118.233 um and VDD at y = 118.617 um. The top's M7 straps land on
these pins.

4 BIST macro map
================

``BIST_RESULT0`` and ``BIST_RESULT1`` report one fail bit per macro. Macro
6s + j is local macro j of slice s, and macro 48 is the top's own register
file. The slices stand in R0 with their lower left corners at
x = 5.184 + 68.160 s um and y = 37.440 um. The table gives each macro's
instance and the lower left corner of its placement in the top, computed
from the top's final DEF and the slice's (run 22). The 49 corners agree
with the register files' placements in the merged GDS.

=====  ================================================  ========================  =========  =========
Macro  Instance                                          Contents                  x (um)     y (um)
=====  ================================================  ========================  =========  =========
0      ``u_slice_0.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     6.264      125.856
1      ``u_slice_0.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    6.264      92.256
2      ``u_slice_0.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     6.264      58.656
3      ``u_slice_0.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     51.894     125.856
4      ``u_slice_0.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    51.894     92.256
5      ``u_slice_0.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     51.894     58.656
6      ``u_slice_1.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     74.424     125.856
7      ``u_slice_1.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    74.424     92.256
8      ``u_slice_1.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     74.424     58.656
9      ``u_slice_1.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     120.054    125.856
10     ``u_slice_1.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    120.054    92.256
11     ``u_slice_1.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     120.054    58.656
12     ``u_slice_2.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     142.584    125.856
13     ``u_slice_2.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    142.584    92.256
14     ``u_slice_2.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     142.584    58.656
15     ``u_slice_2.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     188.214    125.856
16     ``u_slice_2.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    188.214    92.256
17     ``u_slice_2.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     188.214    58.656
18     ``u_slice_3.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     210.744    125.856
19     ``u_slice_3.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    210.744    92.256
20     ``u_slice_3.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     210.744    58.656
21     ``u_slice_3.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     256.374    125.856
22     ``u_slice_3.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    256.374    92.256
23     ``u_slice_3.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     256.374    58.656
24     ``u_slice_4.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     278.904    125.856
25     ``u_slice_4.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    278.904    92.256
26     ``u_slice_4.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     278.904    58.656
27     ``u_slice_4.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     324.534    125.856
28     ``u_slice_4.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    324.534    92.256
29     ``u_slice_4.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     324.534    58.656
30     ``u_slice_5.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     347.064    125.856
31     ``u_slice_5.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    347.064    92.256
32     ``u_slice_5.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     347.064    58.656
33     ``u_slice_5.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     392.694    125.856
34     ``u_slice_5.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    392.694    92.256
35     ``u_slice_5.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     392.694    58.656
36     ``u_slice_6.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     415.224    125.856
37     ``u_slice_6.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    415.224    92.256
38     ``u_slice_6.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     415.224    58.656
39     ``u_slice_6.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     460.854    125.856
40     ``u_slice_6.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    460.854    92.256
41     ``u_slice_6.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     460.854    58.656
42     ``u_slice_7.u_bank0.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 0     483.384    125.856
43     ``u_slice_7.u_bank0.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 0    483.384    92.256
44     ``u_slice_7.u_bank0.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 0     483.384    58.656
45     ``u_slice_7.u_bank1.g_macro[0].u_ram.u_macro``    U rows 0 to 7, bank 1     529.014    125.856
46     ``u_slice_7.u_bank1.g_macro[1].u_ram.u_macro``    U rows 8 to 15, bank 1    529.014    92.256
47     ``u_slice_7.u_bank1.g_macro[2].u_ram.u_macro``    V rows 0 to 7, bank 1     529.014    58.656
48     ``u_bd_ram.u_sram.u_macro``                       B (64 x 64)               5.184      7.296
=====  ================================================  ========================  =========  =========

Each slice register file is 8.360 x 33.600 um. In each slice, bank 0
stands against the west edge of the core mirrored (MY) and bank 1 against
the east edge unmirrored, so both face the datapath between them. The
top's register file (8.360 x 28.000 um) stands in MY at the strip's west
end.

5 Clocks
========

The block has three clock pins. ``core_clk`` and ``apb_clk`` each pass a
clock mux at the top's clock root, ``u_core_clk_mux`` and
``u_apb_clk_mux``, which selects ``test_clk`` while ``test_mode`` is high.
The slices receive the muxed core clock on their ``core_clk`` pins. The
clocks are the following.

=============  ===========  ============================================================
Clock          Period       Clocks
=============  ===========  ============================================================
``core_clk``   1.176 ns     Top core logic and every slice, through ``u_core_clk_mux``
               (1.3: 1.000
               ns)
``apb_clk``    10 ns        APB registers and the BIST status pins, through
                            ``u_apb_clk_mux``
``test_clk``   10 ns        Every flop in scan test, through both muxes
=============  ===========  ============================================================

``apb_clk`` is asynchronous to ``core_clk``. Each mux is an inverter and an
AND-OR cell with no glitch guard, because ``test_mode`` is static, so
``test_mode`` must change only while ``core_rst_n`` is asserted. The
sign-off modes hold the clocks that the muxes do not select at 0:
``test_clk`` in func and mbist, ``core_clk`` and ``apb_clk`` in scan shift.

The slice's Liberty views give its insertion delay from the ``core_clk``
pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, against the
input slew. The earliest sink is a register file's read clock and the latest
a flop. The port budgets of section 2 count from the mean arrival at the
slice's port registers, which the slice's sign-off measures with derates
and the port driver. The slice's figures are the following (run 22).

======  ===========  ===========  ============  ===================
Corner  Min (ps),    Max (ps),    Max (ps),     Mean at port
        0 ps slew    0 ps slew    40 ps slew    registers (ps)
======  ===========  ===========  ============  ===================
SS      108.7        159.2        166.9         163.5
TT      82.9         118.2        123.7         119.2
FF      68.3         95.0         98.9          94.4
======  ===========  ===========  ============  ===================

The top's clock tree balances its own flops against the slices' flops, with
the slices' insertion delay taken from the first entry of
``max_clock_tree_path``. The figures below come from the top flow's routed
timing in func mode (run 22), with derates. The flow stops if the slice
clock pins spread over 20 ps.

=============================================  ===============  ===============
Figure (ps)                                    SS               FF
=============================================  ===============  ===============
Latency range, register and slice clock pins   169.4 to 387.1   106.9 to 233.1
Slice clock pins, mean                         185.6            117.6
Slice clock pins, spread                       7.4              6.1
Top flops, mean                                339.4            202.1
Top flops, spread                              29.7             22.9
Slices' flops against the top's flops          +5.4             +10.6
=============================================  ===============  ===============

6 Resets
========

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the
top's pins. Each passes a two-flop synchronizer (``rst_sync``) on its own
clock root. Every flop takes a synchronous reset, because ASAP7's scan
flops have no asynchronous reset, so each clock must run while its reset
is asserted. The reset paths are the following (Ulithi-SVD block
specification, section 5.1, Clock roots and reset pipeline).

==============  ============  ==============================================  ===============================
Reset           Clock         Path                                            In and out of reset
==============  ============  ==============================================  ===============================
``core_rst_n``  ``core_clk``  ``u_core_rst_sync``, then ``u_core_rst_pipe``   4 ``core_clk`` cycles after the
                              (one fan-out flop, then one flop for each       pin, everywhere in the same
                              slice and for the top's west end, middle and    cycle
                              east end)
``apb_rst_n``   ``apb_clk``   ``u_apb_rst_sync``                              2 ``apb_clk`` cycles after the
                                                                              pin
==============  ============  ==============================================  ===============================

The slice's ``core_rst_n`` is synchronous and comes from its own flop of
the reset pipeline. ``s_axis_tready`` and ``m_axis_tvalid`` are also gated
with the ``core_rst_n`` pin itself, so both streams close as soon as the pin
falls. Each domain sees the other's reset state through a two-flop
synchronizer in ``cfg_cdc``. In scan test the reset synchronizers pass the
pins straight through (section 7).

Each pin must be held low with its clock running, ``core_rst_n`` at five or
more consecutive rising edges of ``core_clk`` and ``apb_rst_n`` at two or
more of ``apb_clk`` (Ulithi-SVD interface specification, section 10). A
shorter core reset lets the streams reopen with the old state before the
core logic enters reset, and a shorter APB reset can lose the write of an
access that is decided just after the release.

Each reset can be asserted alone. The following table gives what the ports
show (Ulithi-SVD interface specification, section 9, Meeting requests, and
section 10, Resets, and Ulithi-SVD block specification, sections 5.6 to
5.9).

==============================  ==================================================  ==================================================
Seen at                         ``core_rst_n`` alone                                ``apb_rst_n`` alone
==============================  ==================================================  ==================================================
``s_axis_tready``,              Fall with the pin and stay low until the next       ``s_axis_tready`` closes if a commit has not met
``m_axis_tvalid``               ``CTRL.COMMIT``, because a new problem must start   its first input beat, because that commit is
                                at its B part                                       cancelled. ``m_axis_tvalid`` is unaffected
Problem in progress             Abandoned. The chain, LOAD queue, output FIFO,      Finishes with its own settings
                                credits and pending commit are cleared in every
                                slice
APB-domain registers (``ID``,   Keep their values and are read and written          Return to their reset values
``M`` to ``INJECT1``)           normally
Core registers (``CTRL``,       ``STATUS``, ``SWEEPS``, ``STEP_MAX``,               Keep their values, but for
``STATUS`` to ``CYCLES``)       ``ECC_COUNT``, ``CYCLES`` and the BIST results      ``STATUS.COMMIT_PENDING``, which the cancelled
                                return to zero                                      commit clears
APB transfer during the reset   A core register access whose request reaches the    ``apb_pready`` is low from the third ``apb_clk``
                                core while the core is in reset ends with           rising edge after ``apb_rst_n`` falls until the
                                ``apb_pslverr`` and has no effect. One in flight    reset has been released. A transfer that
                                when the reset begins either ends so, or            completes at or before that edge completes as
                                completes normally, and its command then ran        without the reset, and the reset then clears what
                                before the reset, which clears it, or after it.     it wrote
                                An APB-domain access completes normally
Access just after the reset     A core register access whose setup cycle ends at    The first access completes normally, with two
                                one of the first three ``apb_clk`` rising edges     more wait states than outside a reset
                                after ``core_rst_n`` rises either ends with
                                ``apb_pslverr`` and has no effect or completes
                                normally, never with a partial effect
``bist_done``, ``bist_fail``    BIST is abandoned and its results cleared, so       Low during the reset, and show the BIST state
                                both pins fall                                      again within three ``apb_clk`` cycles after it
==============================  ==================================================  ==================================================

After a core reset alone, the west neighbour must abandon its partial
problem and the east neighbour must drop a partial result before software
writes the next commit. ``test_mode`` and ``bist_mode`` change only while
``core_rst_n`` is asserted.

7 Scan test
===========

Every flop of both levels is an ASAP7 scan flop (``SDFH``). The slice's
chains are stitched inside the slice after a first placement, so they are
the same in all eight instances. The scan test uses the following ports.

===================  =====  ============================================================
Port                 Dir    Use
===================  =====  ============================================================
``test_clk``         in     Shift and capture clock, through both clock muxes
``test_mode``        in     High for the whole test: selects ``test_clk``, bypasses the
                            reset synchronizers, feeds the macros' write data to their
                            read registers
``scan_en``          in     High to shift. It also opens every clock gate
``scan_in[87:0]``    in     Chain inputs
``scan_out[87:0]``   out    Chain outputs
===================  =====  ============================================================

The chains and their lengths in run 22 are the following, counted from
the final netlists of both levels. They agree with the flow's chain
reports.

==========  ========================================  ==========  =================  =========
Scan bits   Chain                                     Clock root  Flops              Polarity
==========  ========================================  ==========  =================  =========
8s to 8s+6  Slice s, chains 0 to 6                    core        246 each           same
8s+7        Slice s, chain 7                          core        242                same
64          Top, the APB-domain flops                 APB         151                inverted
65 to 86    Top, core flops                           core        322 each           same
87          Top, core flops                           core        303                inverted
==========  ========================================  ==========  =================  =========

A slice holds 1,964 scan flops and the top 7,538 of its own, 23,250 in
all. ASAP7's scan flop has an inverted output (QN) only, and each flop's QN
reaches the next flop's scan input through buffers or pairs of inverters,
so every flop inverts the data that it shifts. A chain of odd length
therefore returns its input inverted.

A scan test runs as follows.

1. While ``core_rst_n`` is asserted, set ``test_mode`` high and
   ``bist_mode`` low, and hold ``core_clk`` and ``apb_clk`` low.
   ``test_mode`` stays high until the test ends and changes again only
   while ``core_rst_n`` is asserted.
2. Clock ``test_clk`` at a period of 10 ns or more, the period that the
   shift mode constrains at both levels. In scan test the reset pins drive
   the logic directly. The project's scan check holds both high while it
   shifts.
3. Shift with ``scan_en`` high. ``scan_out[k]`` repeats ``scan_in[k]``
   after the chain's length in ``test_clk`` cycles.
4. ``scan_en`` may change in any cycle, since the shift mode times it like
   the scan inputs.

At the top, ``scan_en``, ``scan_in``, ``core_rst_n`` and ``apb_rst_n`` are
timed in shift mode as inputs at 0.0 to 5.0 ns after the mean arrival of
``test_clk`` at the registers, and ``scan_out`` as outputs at 0.0 to 5.0
ns. Outside scan test ``scan_in[64]`` and ``scan_out[64]`` are timed
against ``apb_clk`` and the other scan bits against ``core_clk``, at 0.0
to 0.47 ns.

No ATPG patterns were generated. The project's scan check simulates shift
only (a flush and 1,000 random bits through every chain), so capture and
fault coverage are not measured.

8 Memory BIST
=============

BIST tests all 49 register files at once at the core clock. Every macro
runs March C- over both ports and a write-mask pass, as the Ulithi-SVD
block specification, section 4.13, BIST, gives. ``bist_mode`` high hands
every macro's address, data and mask pins to its collar's BIST bus, refuses
``CTRL.COMMIT`` and keeps ``s_axis_tready`` low. A BIST run overwrites the
register files.

BIST is controlled over APB with the following registers and pins
(Ulithi-SVD interface specification, section 5, APB registers).

=========================  =======  ===========  ============================================
Register or pin            Offset   Bits         Use
=========================  =======  ===========  ============================================
``CTRL``                   0x004    1            ``BIST_START``: write 0x2 to start
``STATUS``                 0x020    6            ``BIST_BUSY``
``STATUS``                 0x020    7            ``BIST_DONE``, set when the run has ended
``STATUS``                 0x020    8            ``BIST_FAIL``, a macro failed or the run
                                                 timed out
``STATUS``                 0x020    9            ``BIST_TIMEOUT``, no end within 20,000 cycles
``BIST_RESULT0``           0x030    31:0         Fail bits of macros 0 to 31 (section 4)
``BIST_RESULT1``           0x034    16:0         Fail bits of macros 32 to 48
``bist_done``              pin      .            Copy of ``BIST_DONE`` on ``apb_clk``
``bist_fail``              pin      .            Copy of ``BIST_FAIL``, valid while
                                                 ``bist_done`` is high
=========================  =======  ===========  ============================================

A run goes as follows.

1. Set ``bist_mode`` high (``test_mode`` low) while ``core_rst_n`` is
   asserted, then release the reset.
2. Write 0x2 to ``CTRL``. The write ends with ``apb_pslverr`` and has no
   effect if ``bist_mode`` is low or a problem or BIST is running. The start
   clears the results, ``BIST_DONE`` and the timeout and sets
   ``BIST_BUSY``.
3. Wait for ``bist_done``, or poll ``STATUS`` until ``BIST_DONE`` is set.
4. Read ``BIST_RESULT0`` and ``BIST_RESULT1``. ``BIST_FAIL`` and
   ``bist_fail`` are the OR of the 49 fail bits and the timeout, so an
   unfinished run never reads as a pass.

A slice's sequence takes 18 x 129 + 6 = 2,328 cycles and the top's 1,176
(Ulithi-SVD block specification, section 4.13), and the top asks for the
slices' state every 256 cycles. The whole-design run took 2,398 core cycles
in the top bench (run 22), against the timeout of 20,000 cycles.

To return to function, assert ``core_rst_n``, lower ``bist_mode`` and
release the reset.

9 Power
=======

The block is fed on M9 at the top. The IR-drop limit of 3% per rail is
shared as 1.0% for the slice and 2.0% for the top, since their drops add.
The top's M8 and M9 straps are 1.6 um wide and repeat every 5.4 um for each
rail. The drop is computed for bumps on a 50 um grid for each rail, the VSS
grid half a pitch from the VDD grid both ways and the pattern centred on
the die, each 16 um pad feeding the M9 straps of its rail beneath it at the
pad's middle and both edges (Ulithi-SVD block specification, section 9,
Floorplan and power). ``flow/ulithi_svd/bumps.py`` writes the feed points
from the top's DEF. A chip bump plan with a coarser pitch or smaller pads
needs the drop computed again.

The slice is fed at its own M6 pins. Static IR drop is computed with 1.5 mW
for each slice macro and 1 mW for the top's, on top of the register files'
own Liberty power. Power is taken at TT in func mode, with the activity of
a workload run of each level's bench, and the top's power includes its
eight slices. Sign-off measured the following on the run 22 layout.

=====  =====  =========  ========  =========  ==========  ===
Level  Rail   Drop (mV)  Drop (%)  Share (%)  Power (mW)  Run
=====  =====  =========  ========  =========  ==========  ===
slice  VDD    1.64       0.23      1.0        39.64       22
slice  VSS    1.61       0.23      1.0        .           22
top    VDD    8.03       1.15      2.0        331.9       22
top    VSS    8.99       1.28      2.0        .           22
=====  =====  =========  ========  =========  ==========  ===

The slice's worst drop on both rails lies in its north-west register file
(``u_bank0.g_macro[0]``). A slice's drop adds to the top's at the same
place.

10 Known limits
===============

The delivered results have the following limits.

* The register files are the kit's ``fakeregfile_128x64`` and
  ``fakeregfile_64x64``, with an abstract and a typical timing view only.
  Their delays are taken from the typical view at every corner with 10%
  derates both ways, and their power is the Liberty view's plus the fixed
  figure of section 9. Every timing path that touches a register file, and
  every power and IR-drop figure, is therefore an estimate.
* The sign-off DRC deck runs on a sample of windows at both levels, 36 of
  the slice's 78 and 187 of the top's 935 in run 22. No draw covers the
  whole die. Markers in the rules that the kit's own blocks break are not
  judged.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and it takes the register files as
  their LEF pins.
* The equivalence checks compare the netlists with ``scan_en`` low and
  leave the scan outputs out, so the scan paths are proven only by the
  shift simulation.
* Power activity comes from a simulation without cell delays, so glitch
  power is left out.
* The kit has no antenna rules, so no antenna check was made.

11 Release 1.1
==============

Release 1.1 adds the level interrupt ``apb_irq`` with the registers
``IRQ_ENABLE`` and ``IRQ_PENDING`` (Ulithi-SVD interface specification,
section 12). It is made by a functional ECO on the routed 1.0 top, so the
slices, the outline, the 49 macros, every 1.0 cell's place and every other
pin are those of 1.0. ``make handoff`` writes its views into
``build/handoff/release_1.1/ulithi_svd/`` with a manifest of their own, in
the same form as the 1.0 views of section 1. The slice's views are those
of 1.0.

11.1 Pin and budget
-------------------

``apb_irq`` is an output in the ``apb_clk`` domain, driven by a register
through an output buffer (``BUFx2_ASAP7_75t_L``). The pin is placed on the
south edge between the two APB response pins, as the following table gives
(pin centres in top coordinates, from the 1.1 abstract).

=================  ====  =====  ==========  ==========
Pin                Dir   Layer  x (um)      y (um)
=================  ====  =====  ==========  ==========
``apb_pslverr``    out   M5     295.308     0.042
``apb_irq``        out   M5     295.404     0.042
``apb_pready``     out   M5     295.500     0.042
=================  ====  =====  ==========  ==========

Its shape is that of the other pins, 0.024 x 0.084 um. Its budget is that
of the other APB outputs, 0.0 to 5.5 ns after the mean arrival of
``apb_clk`` at the APB registers in func and mbist, and of ``test_clk`` in
shift.

11.2 Registers and resets
-------------------------

Both registers are in the APB domain, at offsets that 1.0 refuses. Their
bits stand where the sources' bits stand in ``STATUS``.

=========  ===============  ======  ======  ===============================================
Offset     Name             Access  Reset   Bits 2, 3, 4, 5 and 7
=========  ===============  ======  ======  ===============================================
0x040      ``IRQ_ENABLE``   RW      0       Enables of DONE, LIMIT, UNCORR, FRAME_ERR and
                                            BIST_DONE
0x044      ``IRQ_PENDING``  RW1C    0       Pending events of the same sources, cleared by
                                            writing 1
=========  ===============  ======  ======  ===============================================

The APB reset clears both registers and ``apb_irq``, and the core reset
leaves them. At power-up and after scan test, ``core_rst_n`` must be
asserted with ``core_clk`` running for at least four cycles before
``apb_rst_n`` is released, and software clears ``IRQ_PENDING`` before it
first enables an interrupt, because until the core reset has acted its
status bits can arrive as events.

11.3 Scan and clocks
--------------------

The 38 new flops are scan flops. The 28 in the APB domain join scan bit 64,
which grows from 151 to 179 flops and still inverts, and the 10 in the core
domain join scan bit 78, which grows from 322 to 332 and keeps its
polarity. The new flops hang on existing leaves of the clock trees. The
other chains, and the clock tree, are those of 1.0.

12 Release 1.2
==============

Release 1.2 gates the clocks of every register file port with an ICG
enabled by that port's access (Ulithi-SVD block specification, section
12). Both levels were synthesized and laid out again on the 1.0 floorplan.
``make handoff`` writes their views into ``build/handoff/release_1.2/``,
with one folder for each level and a manifest, in the same form as the
1.0 views of section 1.

12.1 What does not change
-------------------------

The following are those of release 1.1, and the 1.2 sign-off holds the
outline and every pin's shape and order to the signed-off 1.1 top and 1.0
slice.

* The ports, their pins and places, ``apb_irq`` included (section 11.1),
  and the top's outline of 543.672 x 166.050 um.
* The slice's outline (56.160 x 123.120 um), its pins and port budgets
  (sections 2 and 3), and the slices' places and channels.
* The 49 macros' places and orientations (section 4), the supply grid and
  the bump plan of section 9.
* The clocks, resets, modes and the APB registers of 1.1, the BIST
  sequence, its cycle count (2,398 cycles in the top bench) and its fault
  reports.
* The scan ports and chain count. The slice's chains hold 246 flops (242
  in chain 7) as before, and the top's 179 (scan bit 64, inverting), 322
  (bits 65 to 86) and 313 (bit 87, inverting).

12.2 Clocks
-----------

The slice's views give a deeper tree than 1.0's, since the slice was laid
out again. The top delays its own register tree by six buffers in place of
four to balance it. The slice's figures at SS are the following (run 30).

=======================================  ==========  ==========
Figure (ps), SS                          1.0, 1.1    1.2
=======================================  ==========  ==========
Earliest sink, a register file's clock   108.7       105.4
Latest flop                              159.2       192.6
=======================================  ==========  ==========

Each register file's clock pins lead the mean arrival at the flops of
their level by 44 to 65 ps at SS and 19 to 40 ps at FF in the slice, and
by 43.6 ps and 16.1 ps at the top, at the clock tree stage.

12.3 Power
----------

Power is taken as in section 9, on the same workload runs, with each
slice at the power of its own run. The following table gives the figures
of run 30 against those of 1.1.

=====  ==========  ==========  ===============  ===============
Level  1.1 (mW)    1.2 (mW)    1.2 VDD drop     1.2 VSS drop
=====  ==========  ==========  ===============  ===============
slice  39.64       13.79       0.10%            0.10%
top    331.89      120.67      0.40% (2.8 mV)   0.45% (3.1 mV)
=====  ==========  ==========  ===============  ===============

Of the slice's 13.79 mW, 9 mW is the specification's fixed figure for its
six register files and 1.69 mW their gated clock pins. The register files'
enables are high on 5.4 to 6.7% of the cycles in the slice bench's
workload, and the top's figure rests on that duty, because the top's bench
does not show the enables inside the slices (run 29). A workload that
keeps the register files busier raises the power by up to 4.3 mW for each
register file whose ports are accessed in every cycle. These figures rest on the register
files' typical-only views and are estimates.

The typical Liberty view of each 1.2 level in the hand-off carries that
power (``scripts/liberty_power.py``): the level's leakage as
``cell_leakage_power`` and the rest as internal energy on ``core_clk``,
half at each edge, so that a tool that reads the view at 850 MHz finds the
signed-off figure. Power was measured at TT only, so the SS and FF views
carry none, and the 1.0 and 1.1 views are left as they were.

13 Release 1.3
==============

Release 1.3 is the 1 GHz grade of release 1.2 (Ulithi-SVD block
specification, section 13). It runs ``core_clk`` at 1.000 ns at SS and is a
drop-in for 1.2, built from the 1.2 RTL with constraints for the shorter
period, and both levels are synthesized and laid out again on the 1.0
floorplan. Its views are a separate set beside those of 1.2 in the
hand-off, in ``build/handoff/release_1.3/``, with one folder for each level
and a manifest, in the same form as the 1.0 views of section 1. The 850 MHz
grades (1.0, 1.1 and 1.2) and their views stay as they were. The 1.3 scan
shift, BIST and flat timing results are in ``results/release_1.3/``, in
the form of the 1.0 results, from the layouts that run 35 signed off.

13.1 What changes
-----------------

The following table lists what differs between the 850 MHz grades and
1.3.

====================================================  ==================================  ==================================
Item                                                  1.0, 1.1 and 1.2                    1.3
====================================================  ==================================  ==================================
``core_clk`` period at SS                             1.176 ns (850 MHz)                  1.000 ns (1 GHz)
Slice ``chain_in_*`` and ``core_rst_n``, every mode   0.0 to 0.70 ns                      0.0 to 0.55 ns
Slice ``chain_out_*``, every mode                     -0.035 to 0.70 ns                   -0.035 to 0.55 ns
Slice ``scan_in`` and ``scan_out``, func and mbist    0.0 to 0.70 ns                      0.0 to 0.55 ns
Crossing bound between ``apb_clk`` and ``core_clk``   1.176 ns                            1.000 ns
Timing views                                          Own layout, SDC at 1.176 ns         The 1.3 layout, SDC at 1.000 ns
Power at the workload, TT                             13.79 mW slice, 120.67 mW top       About 14.5 mW and 127.9 mW
                                                      (1.2)                               (estimate), at most 16 and 140 mW
====================================================  ==================================  ==================================

The slice's budgets replace those of section 2 and hold in all eight
instances. An inter-slice hop is at most 2 x 0.415 ns inside the slices
plus 0.135 ns for the wire across a channel, inside one 1.000 ns period
(Ulithi-SVD block specification, section 13.1). The output minimum of
-0.035 ns and its reasons are those of section 2, so the hop still needs
no repair at the top. The Liberty, SPEF and SDC views of 1.3 come from its
own layout, so its clock insertion and latency figures replace those of
section 5. The 1.2 views describe a layout that is signed off at 1.176 ns
only.

The reset pins keep the absolute bound of 1.2, 1.176 ns, which also covers
``core_rst_n`` through the stream gates to ``s_axis_tready`` and
``m_axis_tvalid`` (Ulithi-SVD block specification, section 13.1). A
neighbour that samples either pin without a synchronizer should see
``core_rst_n`` asserted at a ``core_clk`` edge, and then finds both pins
low at its next edge. A reset asserted at any other time can be sampled
while the pin changes, at 850 MHz as at 1 GHz.

Power is taken as in section 9. Sign-off measured the 1.3 levels on the
workload bench at 1.000 ns: 14.54 mW for the slice and 128.48 mW for the
top with its eight slices (run 35), against the scaled estimates of 14.5
and 127.9 mW (Ulithi-SVD block specification, section 13.3). Like those of
1.0, they take the register files' typical-only views plus a fixed
allowance for each macro.

13.2 What does not change
-------------------------

The following are those of release 1.2, and the 1.3 sign-off holds the
outline and every pin's shape and order to the signed-off 1.1 top and 1.0
slice.

* The outlines (slice 56.160 x 123.120 um, top 543.672 x 166.050 um), the
  ports, their pins and places, ``apb_irq`` included (sections 3 and
  11.1), and so the abstracts' outline and pins.
* The slices' places and channels, the 49 macros' places and orientations
  (section 4), the supply grid and the bump plan of section 9.
* The modes, ``apb_clk`` and ``test_clk`` at 10 ns, the resets and their
  sequences (sections 5 and 6).
* Every cycle count: the step interval of 42 cycles (38 with zero shift),
  pass-through 2, read to write-back 6, and the workload problem's
  183,597 cycles.
* The stream budgets of 0.47 ns, the APB budgets of 5.5 ns and the scan
  budgets in shift (5.0 ns at the top, 7.0 ns at the slice).
* The scan ports, the chain count and the limit of 400 flops a chain
  (section 7).
* The BIST procedure, sequence and fault reports (section 8). The top
  bench's figure for a whole run reads 2,360 core cycles at 1.000 ns
  against 2,398 at 1.176 ns, because the count starts after APB
  transfers that overlap the sequence, so it leaves out about 250 ns that
  are fixed in nanoseconds. The core's own sequence is unchanged.
* The APB registers of 1.1, the interrupt and its rules (section 11).

14 Release 1.4
==============

Release 1.4 is release 1.3 prepared for metal-only ECOs (Ulithi-SVD block
specification, section 14). It adds the read-only ``REVISION`` register and
spare cells in both levels, and changes nothing at the pins or in the
abstracts. Both levels are synthesized and laid out again on the 1.0
floorplan at ``core_clk`` = 1.000 ns. Its views are a separate set beside
those of 1.3 in the hand-off, in ``build/handoff/release_1.4/``, with one
folder for each level and a manifest, in the same form as the 1.3 views
(section 13). The views of 1.3 and the 850 MHz grades stay as they were.

14.1 What changes
-----------------

The following table lists what differs between 1.3 and 1.4.

==============================  =============================  ================================
Item                            1.3                            1.4
==============================  =============================  ================================
APB offset 0x0FC                Unmapped, an access ends with  ``REVISION``, reads 0x0000_0014
                                ``apb_pslverr``
Spare cells                     None                           Clusters of 13 cells spread over
                                                               both levels
Revision tie cells              None                           Four pairs in the top's APB
                                                               register block
Leakage power                   That of the 1.3 layout         Adds the spares' leakage
Timing, power and layout views  From the 1.3 layout            From the 1.4 layout, with the
                                                               outline and pins of 1.3
Spare map                       None                           One CSV file for each level
==============================  =============================  ================================

``REVISION`` at 0x0FC is an APB-domain register (Ulithi-SVD interface
specification, section 13). Bits 7:0 hold the all-layer revision, 0x14 in
1.4, and bits 11:8 the metal revision, 0 in 1.4. ``ID`` stays 0x55535644,
and software tells builds apart by ``REVISION``. A read completes without
wait states, also while the core is in reset, and a write ends with
``apb_pslverr``. A read of 0x0FC that ends with ``apb_pslverr`` comes from
a release before 1.4.

The spares are ordinary placed cells inside each level's outline, and the
timing, power and layout views include them. Every spare input is tied
low, and every output is open. The spare flops are on no scan chain and
on no clock tree, so the scan chains and the scan test of section 7 are
unchanged. Power is taken as in section 9, with the spares in, and must
stay within 16 mW for the slice and 140 mW for the top at the workload.
The spares do not switch, so they add their leakage only.

14.2 What does not change
-------------------------

The following are those of release 1.3, and the 1.4 sign-off holds the
outline and every pin's shape and order to the signed-off 1.1 top and 1.0
slice.

* The outlines (slice 56.160 x 123.120 um, top 543.672 x 166.050 um), the
  ports, their pins and places, ``apb_irq`` included (sections 3 and
  11.1), and so the abstracts' outline and pins.
* The slices' places and channels, the 49 macros' places and orientations
  (section 4), the supply grid and the bump plan of section 9.
* The modes, ``core_clk`` at 1.000 ns, ``apb_clk`` and ``test_clk`` at
  10 ns, the resets and their sequences (sections 5 and 6).
* The port budgets and bounds of 1.3 (section 13.1), with the stream
  budgets of 0.47 ns, the APB budgets of 5.5 ns and the scan budgets in
  shift.
* Every cycle count: the step interval of 42 cycles (38 with zero shift),
  pass-through 2 and read to write-back 6.
* The scan ports, the chain count and the limit of 400 flops a chain
  (section 7).
* The BIST procedure, sequence, cycle count and fault reports (section 8).
* The APB registers of 1.1, the interrupt and its rules (section 11).
* The 1.3 views in ``build/handoff/release_1.3/``.

14.3 Hand-off views and spare map
---------------------------------

Each level's folder under ``build/handoff/release_1.4/`` holds the GDS,
the LEF abstract, the Liberty views at SS, TT and FF, the netlist, the
SPEF and the SDC of every mode, named as in section 1. It also holds a
spare map of the level, one CSV file that ``scripts/spare_map.py`` writes
from the final DEF. The map has one row for every spare cell and every
revision tie cell, with the columns of the following table.

===============  =====================================================
Column           Contents
===============  =====================================================
``instance``     ``spare_cNNN_<kind>``, ``spare_cNNN_tie``, or
                 ``u_apb_regs.u_metal_revision.u_metal<i>_lo`` and
                 ``_hi``
``cell``         Kit cell
``x_um, y_um``   Origin in the level's own coordinates, in um
``orientation``  Orientation as the DEF gives it (``N``, ``FS``)
``pins``         Each pin with its net and the tie cell that drives it
                 (``A=spare_c000_low by spare_c000_tie``), or ``open``
===============  =====================================================

The first line names the generator and the DEF that it read. Release 1.4
has 195 rows in the slice's map and 645 in the top's (run 38).

The slice's map gives places in slice coordinates. The slices stand
unflipped in the top (Ulithi-SVD block specification, section 9), so a
slice spare lies at its map place plus the origin of each of the eight
slice instances. A change in the slice is made in all eight instances at
once, since they are one hardened block.

14.4 Metal-only ECO
-------------------

A metal-only ECO may use the spares as follows.

1. Choose spares near the logic to be changed from the level's spare map.
2. Reconnect each spare's inputs from its tie net to the design nets, and
   its output to the load, on metal and vias only. Inputs that the fix
   does not use stay on the tie net.
3. Keep every base layer. No cell is added, moved or resized.
4. Set the metal revision to its next value by moving the nets of its
   bits between their tie pairs (Ulithi-SVD block specification, section
   14.2). The field is in the top, and an ECO of the slice sets it too.
5. Route the changed nets with every other net held as it is, since the
   router's incremental mode also moves neighbouring wires.
6. Change the RTL to match: the fix itself, and ``metal_revision`` taking
   each set bit from its ``u_metal<i>_hi`` cell, with the bench's expected
   ``REVISION`` value. Sign-off compares the netlist with this RTL, and
   holds the base layers under ``[frozen]`` against the 1.4 layout.
7. Rerun the sign-off and the project's checks on the changed level and
   on the top. The spare check of the changed level names the spares that
   the fix used, from the committed pin list of the change, and finds
   every other spare still tied and open. It reports the spares left of
   each type and the farthest register from a complete cluster. Used
   spares are no open items, and ``signoff/pending`` holds the sign-off
   command's items only.

14.5 Limits
-----------

The spares have the following limits.

* A spare flop has its clock pin on the tie net. A fix that uses it must
  bring a clock by metal from the nearest clock net, and that wire adds to
  the flop's clock arrival, so its setup and hold are timed again.
* A flop added so is on no scan chain unless it is also stitched into
  one. Until then the scan test neither shifts nor tests it.
* The distance limit serves registers. Cells far from any register, such
  as the chain hop buffers in the top's channels and the output buffers of
  ``m_axis_tdata`` at the east edge, can lie more than 30 um from a
  cluster.
* On paths with little setup slack a spare in series costs 29 to 43 ps at
  SS, more than those paths have (Ulithi-SVD block specification, section
  14.8). A metal fix there must win its delay back by rewiring, or needs
  base layers.
* The number of spares in each level comes from the release run and is
  given in that run's record and in the README.

15 Release 1.4.1
================

Release 1.4.1 is release 1.4 with one fix made in metal alone (Ulithi-SVD
block specification, section 15). It adds ``STATUS.INVALID``, which flags
an infinity or a NaN in B, and sets the metal revision to 1, so
``REVISION`` reads 0x0000_0114. Only the top changes, on the layers M1 to
M4 and the vias V1 to V3, and the 1.4 slice is used as built. The views of
the top are a separate set beside those of 1.4 in the hand-off, in
``build/handoff/release_1.4.1/``, with a manifest, in the same form as the
1.4 views (section 14.3). The views of 1.4 and of the earlier releases stay
as they were. The 1.4.1 views are written by ``make handoff`` at commit
8b4377e, since later checkouts no longer build the 1.4.1 top.

15.1 What changes
-----------------

The following table lists what differs between 1.4 and 1.4.1.

==================================  =======================  =====================================
Item                                1.4                      1.4.1
==================================  =======================  =====================================
``STATUS`` bit 10                   Zero                     ``INVALID``, set by an infinity or a
                                                             NaN in B
``REVISION``                        0x0000_0014              0x0000_0114, metal revision 1
Top layout                          The 1.4 layout           The 1.4 layout with metal and vias
                                                             changed on M1 to M4 and V1 to V3
Spare cells of the top              637, all tied and open   24 used in 8 clusters, the other
                                                             613 tied and open
Scan chain of                       As stitched in 1.4       One flop longer, with one more
``u_core_regs.resp_rdata_q[10]``                             inversion
Timing, power and layout views      From the 1.4 layout      From the 1.4.1 layout, with the
of the top                                                   outline and pins of 1.4
ECO record                          None                     One for the top (section 15.3)
==================================  =======================  =====================================

``INVALID`` is a core-domain ``STATUS`` bit (Ulithi-SVD interface
specification, sections 3 and 5). A problem that sets it still runs to its
end and returns every output beat, but its results are undefined, and
software should discard them. The bit is no interrupt source, so the
interrupt and its rules (section 11) are unchanged.

The flop that holds ``INVALID`` is a spare scan flop. It is stitched into
the core chain of ``u_core_regs.resp_rdata_q[10]``, just ahead of that
flop, and shifts out inverted, so scan patterns must be generated from the
1.4.1 netlist. The scan ports, the chain count and the limit of 400 flops a
chain (section 7) stay. The used spares now switch, so their power is part
of the top's figure at the workload, which must stay within 140 mW, taken
as in section 9.

15.2 What does not change
-------------------------

The following are those of release 1.4, and the 1.4.1 sign-off holds the
base layers, the outline, the pins and the pin order to the 1.4 top's final
layout.

* Every port, its pin and place, the outline (top 543.672 x 166.050 um)
  and so the LEF abstract.
* Every base layer, every cell with its master and place, and the layers
  from M5 up with the vias from V4 up.
* The slice. Its layout and views are those of 1.4, in
  ``build/handoff/release_1.4/svd_slice/``.
* The modes, ``core_clk`` at 1.000 ns, ``apb_clk`` and ``test_clk`` at
  10 ns, the resets and their sequences (sections 5 and 6).
* The port budgets and bounds of 1.3 (section 13.1).
* The supply grid and the bump plan of section 9.
* Every cycle count, and the BIST procedure, sequence, cycle count and
  fault reports (section 8).
* Every other APB register and bit, and every access rule.

15.3 Hand-off views and ECO record
----------------------------------

The top's folder under ``build/handoff/release_1.4.1/`` holds the GDS, the
LEF abstract, the Liberty views at SS, TT and FF, the netlist, the SPEF and
the SDC of every mode, named as in section 1, the spare map of the 1.4.1
top, and the folder has its own manifest. The folder also holds an ECO
record of the change in ``ulithi_svd/eco_record/``, which
``scripts/eco_record.py`` writes from the final DEFs of the 1.4 and 1.4.1
tops and the pin list. The record has the parts listed in the following
table.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``spares_used.csv``    Each spare that the fix used, with its instance, cell,
                       place and orientation, and each pin's net in 1.4 and in
                       1.4.1
``nets_rerouted.csv``  Every net that differs, with its pins and its wire length
                       on each layer in 1.4 and in 1.4.1
``layers.csv``         Shapes added and removed on each routing and cut layer
``summary.txt``        Cells added, removed, moved or resized (none), the pins
                       of other cells and the spare flop's clock and scan pins
                       with their nets before and after, and the layers changed
=====================  ==========================================================

The spare map of the 1.4.1 top lists every spare and its pins as they now
are, so a later fix takes its spares from it. After 1.4.1, 564 of the 588
spare gates and flops are unused (tie cells aside), in 41 complete
clusters. The farthest register from a complete cluster is then 34.36 um
away (``u_axis_rx.in_data[16]``), and 20 registers lie beyond the 30 um of
section 14.5, all near the input stream, where the fix used four clusters
(run 40, spare check). The reach is reported, not judged.


16 Release 1.5
==============

Release 1.5 is the 1.4.1 RTL with two functional fixes, laid out anew from
synthesis with the 1.4 slice as built (Ulithi-SVD block specification,
section 16). It is a drop-in for 1.4 and 1.4.1: the outline, every pin and
so the LEF abstract, the modes, the clocks and the port budgets are those
of 1.4. ``REVISION`` reads 0x0000_0015. The views of the top are a separate
set in ``build/handoff/release_1.5/``, with a manifest and the top's spare
map, in the same form as the 1.4 views (section 14.3). The slice's views
are those of 1.4, in ``build/handoff/release_1.4/svd_slice/``.

16.1 Faults of the earlier releases
-----------------------------------

Releases 1.0 to 1.4.1 have two faults that 1.5 fixes, and a chip that
carries one of those releases needs the workaround given here for each.

*First beat framed with the previous n.* A problem committed while the
previous one runs takes its first beat with the previous problem's n. When
exactly one of the two has n = 1, the core hangs with ``FRAME_ERR`` set, or
returns wrong results and leaves beats on the stream. Software avoids it by
writing the next ``CTRL.COMMIT`` only once ``STATUS.BUSY`` reads 0, or by
keeping n above 1 in every problem.

*No progress with a zero diagonal entry.* A B with a zero on the diagonal,
or with a superdiagonal far above its diagonal, can make no progress, and
the problem ends by the sweep limit with wrong singular values. Software
treats ``STATUS.LIMIT`` as a failed problem and solves such a B elsewhere.

16.2 What changes
-----------------

The following table lists what differs between 1.4.1 and 1.5.

==================================  ============================  =====================================
Item                                1.4.1                         1.5
==================================  ============================  =====================================
``s_axis_tready`` for a problem     At the first ``core_clk``     At the second edge, one cycle later
                                    edge after BUSY falls when
                                    committed during the one
                                    before
Zero-shift test                     Wilkinson shift against       Also the smallest singular value
                                    d_lo alone                    estimate of LAPACK's xBDSQR
``REVISION``                        0x0000_0114                   0x0000_0015, all-layer revision 0x15
Top layout and views                The 1.4 layout changed in     Laid out anew, with the outline and
                                    metal                         pins of 1.4
Spare cells of the top              24 of 637 used                624 in 48 clusters, all unused
==================================  ============================  =====================================

``STATUS.INVALID`` and every other register, bit and access rule stay as
in 1.4.1. Scan patterns must be generated from the 1.5 netlist, whose
chains are stitched anew. The workload power must stay within 140 mW,
taken as in section 9.
