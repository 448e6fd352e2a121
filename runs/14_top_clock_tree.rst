Run 14: top clock tree
======================

The placed top of run 12 was taken through the clock tree stage with
``make cts-top`` at eight threads, both corners loaded, a hold margin of
10 ps and the flow constraints read again once the tree was built. The tree
is sized for M5 wires. Four trees were built on the same placement, and the
fourth was kept.

1 Slice clock pins
------------------

Left on the core clock, the slices' eight clock pins and the register file's
two went on one macro tree that the tree builder balanced against the
slices' insertion delay on its own (tree A). The slice pins then spread over
109 ps, five times the 20 ps allowed, and the slices' flops came 66 ps (SS)
before the top's. Every one of these pins now leaves the clock net before the
tree. The register file is hung on the register tree two levels above the
leaf nearest its pins, as in the slice, and the slices are fed by a binary
tree of their own: a ``BUFx16f`` midway between each pair of pins, one
between each pair of those, and a root, all just below the slice row.

Fed from the clock root, that tree reached the pins 61 ps too late at SS
(tree B), because the register tree is shallower than the slices' 162 ps of
insertion plus the slice tree. The register tree is therefore delayed behind
``BUFx12f`` buffers at the clock root, one at a time, until the slices' latest
flops as their view gives them come within 10 ps of the top's mean flop
arrival. Four buffers were needed::

    Slice tree with 0 delay buffers: offset +63.5 ps at slow
    Slice tree with 4 delay buffers: offset +0.9 ps at slow

2 Test clock into the APB tree
------------------------------

The tree builder balances ``test_clk`` at the two clock muxes against the
trees behind them as it built them. Tree C delayed the APB tree itself by 12
``BUFx4``, which broke both its own mode and shift: a scan input into the APB
reset synchronizer missed setup by 92 ps in func mode, and the APB flops came
225 ps after the mean arrival in shift mode. Tree D puts the delay on
``test_clk``'s branch into the APB clock mux instead, which leaves the APB
clock alone and lines the APB flops up with the rest in shift mode::

    APB flops in shift with 0 delay buffers: -106.0 ps from the mean at slow
    APB flops in shift with 4 delay buffers: -5.5 ps from the mean at slow

3 Results
---------

The four trees are compared below at SS on estimated wires. The offset is
the slices' latest flops (their pin arrival plus the view's
``max_clock_tree_path``) less the top's mean flop arrival.

=================================  =======  =======  =======  =======
Figure                             A        B        C        D
=================================  =======  =======  =======  =======
Slice pin spread (ps)              109.3    0.9      1.1      1.1
Offset of the slices' flops (ps)   -65.7    +61.0    +1.5     +0.9
Top flop spread (ps)               28.0     19.1     19.3     19.1
func setup (ns)                    n/a      +0.047   -0.092   +0.039
func hold (ns)                     n/a      +0.014   +0.014   +0.014
shift hold (ns)                    n/a      n/a      -0.232   -0.033
=================================  =======  =======  =======  =======

Tree D has 577 buffers on the register tree (latency 274 to 290 ps at the
flops' leaves as the tree builder reports it), 9 on the APB tree, 7 on the
slices' tree, 4 delaying the register tree and 4 on ``test_clk``. Repair after
the tree inserted 397 buffers and resized 9,203 cells. The shift hold misses
of tree D lie on the APB inputs and the reset synchronizers' first stages,
whose shift budgets the flow constraints do not hold, and the routed design's
second ECO round repairs them (run 14).

The stage's reports stop the flow if the slice pins spread over 20 ps, the
top's flops over 40 ps (``TOP_FLOP_SPREAD_PS``), or the slices' flops lie more
than 30 ps (``TOP_SLICE_OFFSET_PS``) from the top's at either corner. Tree A
stopped on these bounds::

    cts: slice clock pins spread over 109.33750000000009 ps at slow; slice flops
    -65.65111404325012 ps off the top's flops at slow; ...

4 Latency and skew
------------------

The latency range covers every register clock pin with derates, the slices'
pins included, so its skew is mostly the slices' insertion. The flop figures
are the mean and spread of the top's scan flops. SS and FF come from the flow's
func reports of tree D and of the routed top (run 14), TT from the typical
view's session on the final layout, which has no derates or uncertainty.

================================  ===========  ===========  ===========
Figure (ps)                       SS           FF           TT
================================  ===========  ===========  ===========
Latency range, tree               194.1-407.3  124.3-246.4
Skew, tree                        213.2        122.0
Flop mean, spread, tree           370.3, 19.1  220.1, 19.5
Slice pins mean, spread, tree     208.7, 1.1   133.7, 1.0
Offset of the slices' flops       +0.9         +12.9
Latency range, routed             165.5-402.1  103.7-241.7  129.8-280.6
Skew, routed                      236.5        138.0        150.9
Flop mean, spread, routed         351.0, 36.4  208.4, 29.3
Slice pins mean, spread, routed   182.0, 9.3   114.4, 7.6
Offset of the slices' flops       -6.6         +5.3
================================  ===========  ===========  ===========

5 Not checked
-------------

The offset rests on the first entry of the view's ``max_clock_tree_path``
table, at the sharpest slew, while the slice pins see a slew of 40 to 55 ps,
which adds about 3 ps. The TT column has no flop or slice pin figures.
