Run 37: release 1.4 layout of both levels with spare cells
==========================================================

Release 1.4 is the 1.3 engine at 1.000 ns with spare clusters in both
levels and the ``REVISION`` register, whose metal field four tie pairs set
(Ulithi-SVD block specification, section 14). Both levels were synthesized
and laid out from the 1.4 sources in the working build on 2026-12-24, from
the patch of commit eea9f35 to the layout of commit 7d007d9, and signed off
there with ``--record`` (commit 25f4963). This record gives what each
layout run decided. Run 38 signs the same commit off from a fresh clone.

1 What the layout runs decided
------------------------------

*Stage reports and the spare flops.* The first slice placement stopped in
the stage report, since the timer lists each spare flop's tied clock pin as
an unclocked register pin::

    Warning: There are 15 unclocked register/latch pins.
      spare_c000_sdf/CLK

Sign-off's ``constrained`` check passed the same placed DEF (an early run
on it). The 1.4 stage reports (``flow/spare_report.tcl``) take those pins,
and only those, out of the listing before the 1.0 and 1.3 report scripts
judge it. The filter was seen to keep a real gap: with the slice's func
constraints given one more line that disables the clock gate of
``u_rot.u_carry_save``, the placed slice's report stopped with ``func
constraints leave gaps`` on 309 unclocked pins, the 15 spare flops'
among them.

*Names.* The first slice layout passed setup (+0.072 ns) and most checks,
but sign-off could not read its netlist, since each cluster's tie cell and
its net were both ``spare_cNNN_tie``::

    ERROR: Cannot add cell `\spare_c000_tie' because a signal with the same name was already created

so ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``,
``power`` and ``ir`` failed, and ``parasitics`` found the 15 nets without
wires. The nets are now ``spare_cNNN_low`` (design review finding 39).

*Top reach.* With a reach of 24 um the top got 30 clusters (22 on the
lattice), 390 cells, which is 0.9% of the cells of the final 1.3 top. The
reach is 18 um: 49 clusters (29 on the lattice), 637 cells, 1.35% of the
final 1.4 top (finding 40). The same run's clock tree stopped on the
top's flop spread bound (50.5 ps against 50); the second run had 41.5 ps
after the tree and 42.8 ps once routed, and the bound stays 50 ps.

*Reset into the stream gate.* The second top layout missed by 7.9 ps at
the route stage on ``core_rst_n`` to ``s_axis_tready``. The shift round's
hold repair had put a 73 ps hold cell (``hold21513``, HB3xp67) on the
branch that the stream gate shares with the reset synchronizer::

    core_rst_n (in)                      385.9
    input103/Y (BUFx6f_ASAP7_75t_SL)     404.4
    hold21513/Y (HB3xp67_ASAP7_75t_L)    477.6
    rebuffer501/Y (BUFx12f_ASAP7_75t_SL) 502.4
    _29201_/Y (AND2x4_ASAP7_75t_SL)      527.2
    ... eight repeaters ...
    s_axis_tready (out)                  713.9   required 706.0, slack -7.9

The stream gate has no hold check in any mode (func and mbist have a false
hold path from the reset pins, and shift's output budget starts at 0), so a
last ECO stage (``flow/ulithi_svd_spare/reset_tap.tcl``) moves each stream
gate that lies behind a hold cell onto the net of the pin's input buffer.
It moved ``_29201_/B`` from ``net477`` to ``net103``, and the path went
from -7.9 to +83 ps at the route stage. The top's worst setup at the route
stage is then +0.8 ps between registers (``u_chase.rom_seed[4]`` to
``u_chase.u_regs.table_m[8]``), and sign-off gives +0.018 ns.

*Synthesis.* The 1.4 top netlist has 28,285 cells against 27,927 for 1.3.
Synthesis's own estimate reads the period missed by 60 ps on the path from
``test_mode`` through the instantiated reset bypass cells, where 1.3 was
met with 3 ps; the same RTL with the tie cells replaced by constants is met
with 6 ps (``tools/README.rst``). The layout meets the period and the top
placement had +17 ps against 1.3's -19 ps, so the netlist stands. The
slice's RTL is 1.3's, and its netlist is the 1.3 netlist byte for byte
(11,011 cells).

2 Figures of the working build
------------------------------

The stage reports give, in ps at SS, func mode:

==================  ===========  ===========  ===========  ===========
Stage               Slice 1.3    Slice 1.4    Top 1.3      Top 1.4
==================  ===========  ===========  ===========  ===========
Placement           +76.3        +74.1        -19          +17
Clock tree          +47.7        +57.8        +2           +34
Route, after ECO    +58.6        +63.2        +15          +1
==================  ===========  ===========  ===========  ===========

The top's figure at the route stage is after the reset tap stage. Sign-off
of these layouts (``--record``) passed both levels: the slice with 30
checks (setup +0.072 ns, hold +0.013 ns at FF, 14.48 mW) and the top with
31 (setup +0.018 ns, hold +0.013 ns at FF, 128.25 mW, 42-cycle step,
workload problem 183,597 ns). ``make checks-spare`` passed every own check,
the spare check included, and ``make flat-timing-spare`` passed. Both 1.4
netlists are equivalent to the 1.4 RTL (``make equiv-slice-spare``,
``make equiv-top-spare``), and the floorplan check passed both levels with
the slice at 53.40% and its 195 spare cells adding 0.32% of the core
beside it. The release run's figures are in run 38.

3 Not checked here
------------------

No trial metal ECO was made on the 1.4 layout, so the claim that a
revision bit changes only M1 to M3 near its pair rests on the pair's
placement and the rule of section 14.2 of the block specification, not on
a run. ``make signoff-all`` was not run for 1.4.
