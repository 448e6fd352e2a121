Run 29: workload power of release 1.1 by part
=============================================

Release 1.2 gates ``rclk`` and ``wclk`` of every register file with the
kit's integrated clock gate, opened by that port's access, in the slice and
at the top (Ulithi-SVD block specification, section 12). Before that change
the workload power of both signed-off 1.1 levels was taken apart from the
sign-off's own outputs. No source, constraint or layout changed, and no
sign-off was run.

``scripts/power_parts.py`` reads each level's report, its power table of
every instance, the activity of its workload simulation, its routed netlist
and the register file views that the power check read, together with the
design description, limits and macro list of the level's sign-off
configuration. It follows each clock from its port through buffers,
selects and clock gates to the pins it reaches and puts every instance in
one part. Each register file's clock pin power is worked out from the
view's energy and the pin's activity, and the rest of its internal power
in the table is kept as its other pins. A top's hardened slices are counted
at the power of the slice's own run, as the power check counts them. The
figures below were made with::

    python3 scripts/power_parts.py \
        --level svd_slice=build/signoff/svd_slice:signoff/svd_slice.toml \
        --level ulithi_svd_irq=build/signoff/ulithi_svd_irq:signoff/ulithi_svd_irq.toml

and its ``--rst`` output gave the tables. The reports are those of the
working build, made by the slice's sign-off in run 21 (commit 4320dd4) and
by the 1.1 top's in run 27 (commit 82db0fd), both PASS. The following
table gives the GDS that they name and its SHA-256, as the script prints
them.

================  ===============================================  ================================================================
Level             GDS                                              Hash
================  ===============================================  ================================================================
slice             ``build/svd_slice/final/svd_slice.gds``          d26f09015f0d1e3fe675c3b5c91bf3621fb18f2718755c6466d983119837baed
1.1 top           ``build/ulithi_svd_irq/final/ulithi_svd.gds``    aa3ff97e4c3fa8a6eb89088f7a2ba91e115a0407a37447820fde69495187d7e5
slice in the top  ``build/svd_slice/final/svd_slice.gds``          d26f09015f0d1e3fe675c3b5c91bf3621fb18f2718755c6466d983119837baed
================  ===============================================  ================================================================

These are the files that run 28 signed off again from a fresh clone, so the
figures are those of release 1.1. The slice takes 39.64 mW on its bench's
run ``test=full`` and the top 331.89 mW on ``test=workload``, at TT in func
mode with ``core_clk`` at 1.176 ns (850.34 MHz). The power check reports
them with these lines::

    total  39.64 mW on the run test=full, mode func, corner TT
    total  331.9 mW on the run test=workload, mode func, corner TT
    note   each svd_slice counts with the 39.64 mW of its own run
    note   the power of fakeregfile_128x64 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates

The register files' power rests on their typical-only views and on the
specification's fixed figure, so every figure below that holds it is an
estimate, and those after gating are estimates from the enable duties.

1 Where the power goes
----------------------

The following table gives each part of both levels at their workloads, in
mW. A dynamic row holds the internal power of its cells and the switching
power of the nets they drive. Leakage of the standard cells is given by
threshold voltage, and neither level has RVT cells. The top's rows are of
its own instances, with the slices in a row of their own.

===========================================  =======  ======  ========  ======
Part                                         Slice    Share   Top       Share
===========================================  =======  ======  ========  ======
Register files, ``rclk`` pins                13.724   34.6%   2.287     0.7%
Register files, ``wclk`` pins                13.724   34.6%   2.287     0.7%
Register files, other pins and outputs       0.019    0.0%    0.002     0.0%
Register files, leakage                      0.773    2.0%    0.129     0.0%
Register files, fixed figure                 9.000    22.7%   1.000     0.3%
Clock buffers and inverters                  0.517    1.3%    2.221     0.7%
Clock selects (``clk_mux``)                  .        .       0.006     0.0%
Clock gate cells                             0.013    0.0%    0.025     0.0%
Registers behind a clock gate                0.425    1.1%    0.194     0.1%
Registers not behind a gate, mostly holding  0.288    0.7%    3.504     1.1%
Registers not behind a gate, the others      0.095    0.2%    0.594     0.2%
Combinational logic                          1.043    2.6%    2.424     0.7%
Standard cell leakage, LVT                   0.015    0.0%    0.058     0.0%
Standard cell leakage, SLVT                  0.001    0.0%    0.052     0.0%
Slices at their own run's power (8)          .        .       317.105   95.5%
Sum of the parts                             39.638           331.889
``power_mw``                                 39.638           331.889
===========================================  =======  ======  ========  ======

A register not behind a gate counts as mostly holding when its outputs
change in under 10% of the ``core_clk`` cycles. The parts add up to
``power_mw`` within 0.0001 mW at both levels. The slices stand in the top's
power table at 0 W each, and their 317.105 mW is eight times the slice's
own 39.638 mW.

In the slice the register files take 37.24 mW of 39.64 (94.0%), of which
27.45 mW is their clock pins and 9 mW the fixed figure. The rest of the
slice, every standard cell with its leakage, is 2.40 mW.

1.1 The register file figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view charges 1.345 pJ at each rising and at each falling edge of
``rclk`` and of ``wclk``, with no condition on the enables, so a clock pin
costs the same in every cycle whether its port is used or not. The enables
cost 0.013 pJ per edge, and the power table gives 128.9 uW of leakage. The
clock pins of ``u_bank0.g_macro[0].u_ram.u_macro`` in the slice toggle
twice in every cycle (1.7007e9 transitions per second, duty 0.5), and its
figure is made as follows::

    rclk          (1.345 + 1.345) pJ / 2 x 1.7007e9 per s     2.2874 mW
    wclk          (1.345 + 1.345) pJ / 2 x 1.7007e9 per s     2.2874 mW
    ren_in        0.013 pJ x 3.317e7 per s                    0.0004 mW
    wen_in        0.013 pJ x 2.541e7 per s                    0.0003 mW
    rdata_out     switching of the output nets                0.0013 mW
    leakage       from the power table                        0.1289 mW
    fixed figure  power.macro_mw                              1.5000 mW
    total                                                     6.2058 mW

The clock pins are 73.7% of the macro's total. ``bd_ram``'s 64x64 view has
the same energies and comes to 5.706 mW with the top's fixed 1 mW, of which
the clock pins are 80.2%.

The power table holds, for each register file, the energy of its clock pins
and its enables, and none at the bus pins. The internal power that it gives
for the macro above, less the two clock pins, is 0.00076 mW, the enables'
figure alone. The views give the same 0.013 pJ per edge on every bit of
``raddr_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``, which at the
workload's activity comes to 0.0705 mW for each slice register file. That
is 0.424 mW in a slice (1.1% of its power) and 3.429 mW at the top with its
slices (1.0%), and is in neither the reports' figures nor these.

2 Register file enables
-----------------------

The following table gives the duty and transitions per cycle of each
register file's enables in its level's workload. Both clock pins of every
register file have a duty of 50% and two transitions in every cycle.

====================================  ========  ===========  ========  ===========
Register file                         ``ren``   Transitions  ``wen``   Transitions
                                      duty      per cycle    duty      per cycle
====================================  ========  ===========  ========  ===========
``u_bank0.g_macro[0]`` (slice)        6.64%     0.0390       6.19%     0.0299
``u_bank0.g_macro[1]`` (slice)        5.89%     0.0291       5.79%     0.0273
``u_bank0.g_macro[2]`` (slice)        6.29%     0.0372       5.93%     0.0299
``u_bank1.g_macro[0]`` (slice)        6.67%     0.0390       6.22%     0.0299
``u_bank1.g_macro[1]`` (slice)        5.93%     0.0292       5.84%     0.0274
``u_bank1.g_macro[2]`` (slice)        6.33%     0.0372       5.97%     0.0299
``u_bd_ram.u_sram.u_macro`` (top)     5.72%     0.0393       5.40%     0.0749
====================================  ========  ===========  ========  ===========

The enables are the macros' ``ren_in`` and ``wen_in`` pins. In the slice an
enable stays high for three to four cycles each time it rises.

3 Registers behind a clock gate
-------------------------------

A register counts as behind a gate when its clock pin is fed through an ICG
cell. The following table gives the share at each level and the mean power
of a register of each kind, leakage included.

=====  =========  ============  =====  ===========  =============  =============
Level  Registers  Behind gate   Share  Clock gates  Gated, each    Ungated, each
=====  =========  ============  =====  ===========  =============  =============
slice  1,964      1,627         82.8%  24           0.26 uW        1.14 uW
top    7,576      3,712         49.0%  69           0.06 uW        1.06 uW
=====  =========  ============  =====  ===========  =============  =============

Every register, clock gate and register file clock pin was traced to a clock
port. No register file clock pin is behind a gate in 1.1.

4 What gating recovers
----------------------

A clock pin gated by its enable toggles only in the cycles in which the
enable is high, so gating recovers its power times (1 - duty). The fixed
figure stays. Each new gate is costed at 2.13 uW. That figure was found with
one ``ICGx8DC_ASAP7_75t_L`` (the cell of the Ulithi-SVD block
specification, section 12.1) alone in OpenROAD's power engine at TT,
clocked at 850 MHz with its enable at 6.2% and 30 fF on its output, and is
the highest of clock slews of 10 to 80 ps (1.57 to 2.13 uW). The top counts
each slice at the slice's own power, so the slice's change is taken eight
times. The following table gives the estimate against the targets of
section 12.3 of that specification.

===========================================  ========  =========
Item (mW, estimate)                          Slice     Top
===========================================  ========  =========
1.1 at the workload                          39.638    331.889
Own register files' clock pins now           27.449    4.575
Recovered at the level's register files      -25.764   -4.320
New clock gates (12 and 2)                   +0.026    +0.004
Eight slices' change                         .         -205.904
After gating                                 13.900    121.669
Fixed figure, not recoverable                9.000     73.000
Release 1.2 target                           16        140
===========================================  ========  =========

Gating recovers 93.9% of the slice register files' clock power. The slice
falls by 65% to about 13.9 mW and the top by 63% to about 121.7 mW, both
within their targets.

5 Further fixes
---------------

The following table gives each part of both levels before and after
register file gating, in mW. The top's columns hold its own cells and its
eight slices. The estimate changes only the register file clock pins and
the clock gates, so every other part has the same figure before and after.
The clock pin rows are sums of unrounded figures.

=================================================  =======  =======  ========  ========
Part (mW)                                          Slice    Slice    Top       Top
                                                   before   after    before    after
=================================================  =======  =======  ========  ========
Register file clock pins                           27.449   1.685    224.166   13.738
Register file other pins, outputs and leakage      0.792    0.792    6.467     6.467
Register file fixed figure                         9.000    9.000    73.000    73.000
Clock buffers and inverters                        0.517    0.517    6.360     6.360
Clock selects                                      .        .        0.006     0.006
Clock gate cells                                   0.013    0.038    0.128     0.337
Registers behind a clock gate                      0.425    0.425    3.595     3.595
Registers not behind a gate, mostly holding        0.288    0.288    5.811     5.811
Registers not behind a gate, the others            0.095    0.095    1.351     1.351
Combinational logic                                1.043    1.043    10.765    10.765
Standard cell leakage, LVT and SLVT                0.016    0.016    0.239     0.239
Sum                                                39.638   13.900   331.889   121.669
=================================================  =======  =======  ========  ========

After gating, the fixed figure is 64.7% of the slice and 60.0% of the top,
and no change of the design recovers it. Of the rest, the parts that a
further fix could reach are these:

- The top's own registers not behind a gate, 3,864 of them. They take
  4.10 mW before gating and, in the estimate, 4.10 mW after, which is 1.2%
  of the top before and 3.4% after. Of them, 3,475 mostly hold and take
  3.50 mW before and after. They are the largest part of the top's own
  cells, and the modules that hold most of them are listed in the table
  below.
- The slice's registers not behind a gate, 337 of them at 0.383 mW of
  dynamic power before and after, of which 272 mostly hold (0.288 mW before and after, 2.30 mW at
  the top with eight slices). They lie chiefly in ``u_ctrl`` (141
  registers, 0.152 mW) and ``u_chain`` (87, 0.115 mW).
- Combinational logic, 1.043 mW in the slice and 10.765 mW at the top with
  its slices, both before and after.
- The top's own clock tree, whose buffers take 2.221 mW before and after.
  With the slices' trees and the new gates the top's clock buffers and
  gates go from 6.488 mW to 6.697 mW.

The SLVT cells leak 1 uW in the slice and 52 uW at the top, too little to
be worth a fix, and standard cell leakage in all stays at 0.2% of either
level after gating. The following table gives the top's registers not
behind a gate by module, power with leakage.

====================  =========  ======  ==============
Module                Registers  mW      Mostly holding
====================  =========  ======  ==============
``u_chase``           1,391      1.482   1,311
``u_chase.u_fma``     402        0.571   111
``u_axis_tx``         456        0.485   456
``u_bd_ram``          328        0.347   328
``u_chain_src``       311        0.345   293
``u_core_regs``       288        0.308   288
``u_axis_rx``         257        0.277   257
``u_mbist``           127        0.136   127
Others                304        0.157   304
====================  =========  ======  ==============

6 How the top's figure is made
------------------------------

The top's figure is its own cells and ``bd_ram`` (14.78 mW with the fixed
1 mW) and eight times the slice's own figure (317.11 mW), since the power
check counts each slice instance at the power of the slice's own run. The
slices are black boxes in the top's power run, and the top's activity holds
none of the pins inside them, so the slices' register file enables at the
top's workload cannot be seen. What the top's bench does show is
``bd_ram``'s duties of 5.72% (read) and 5.40% (write) and the slices'
ports. The following table gives the duty of the slice's chain ports in
each workload.

=========================  ==============  ===============  =================
Workload                   chain_in_valid  chain_out_valid  chain_in_op[0:2]
=========================  ==============  ===============  =================
Slice bench, test=full     49.0%           55.2%            36.2, 3.2, 10.7%
Top bench, ``u_slice_0``   7.1%            7.5%             3.4, 3.8, 0.0%
Top bench, ``u_slice_3``   8.4%            8.8%             7.8, 93.6, 2.6%
Top bench, ``u_slice_7``   10.0%           10.4%            4.9, 90.7, 5.5%
=========================  ==============  ===============  =================

The valid duty rises from 7.1% at ``u_slice_0`` to 10.0% at ``u_slice_7``,
a fifth to a seventh of the slice bench's 49%. In 1.1 this matters little,
because 37.76 mW of the slice's 39.64 (95.3%) is set by the clock alone
while the register file clocks are ungated (their clock pins, the fixed
figure, leakage and the clock buffers). Once they are gated, the register
file clock power follows the enable duty, and the top's figure will rest on
the slice bench's duties of 5.8% to 6.7%. Neither bench shows what the
enables' duty is in the slices of the top's workload.

7 Checks of the reading
-----------------------

``scripts/power_parts.py`` exits 2 when an input is missing or cannot be
read, or when an instance or pin cannot be placed in a part, and 1 when a
level's parts do not add up to its ``power_mw`` within 0.001 mW. It makes
no check of the sign-off's own figures. It was run on spoiled copies of the
slice's sign-off outputs and configuration, and failed on each, as the
following table lists.

============================================================  ====  =========================================
Spoiled input                                                 Exit  Reported
============================================================  ====  =========================================
Activity file removed                                         2     no such file
One write enable removed from the activity                    2     no activity for the pin
One clock buffer's row removed from the power table           1     parts sum to 39.6118 mW, not 39.6381 mW
A power table row renamed to an instance not in the netlist   2     cannot place the instance
One register's clock pin moved off the clock tree             2     register with no clock that reaches it
View's ``rclk`` energy made to vary with slew                 2     energy depends on slew
A power table row cut short                                   2     row with 5 fields
Configuration naming an undefined variable                    2     variable in neither [vars] nor the environment
The top given without its slice's run                         2     slice run not among the levels
A level not given as NAME=SIGNOFF_DIR:CONFIG                  2     argument refused
============================================================  ====  =========================================

8 Not checked
-------------

The register files' power rests on their typical-only views and the fixed
figure, at TT only, and the activity comes from a simulation without cell
delays, so glitches are left out. The bus pins' energy, 1% of either level,
is not in the sign-off's figures or in these. The split of a register
file's internal power into its clock pins and the rest rests on the view's
energy and the pins' activity, and the rest of the table's figure is taken
as its other pins without comparison. The estimate after gating assumes
that a gated clock pin toggles in the fraction of cycles given by its
enable's duty, and keeps every other part as in 1.1. It leaves out the
lighter load on the buffers that now drive the register file clock pins,
the buffers that the clock tree will place for the gates, and the gates'
timing (their delay on the register file clocks and the enables' setup to
the gates), none of which was modelled. The slices' enable duty at the
top's workload cannot be seen from the top's bench.
