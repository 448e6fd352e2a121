Run 07: slice clock tree
========================

The placed slice of run 04 (10,979 cells, 1,964 flops) was taken through the
clock tree stage with both corners loaded, a hold margin of 10 ps and the flow
constraints read again once the tree was built. The tree is sized for M5
wires. Three ways of clocking the six register files were tried on the same
placement, and the third was kept.

1 Register file clocks
----------------------

Each register file has two clock pins of 25 fF, as much load as fifty flops.
Left on ``core_clk``, as in run 01, the tree builder gave them a tree of their
own, and that trial read latencies of 122.5 to 280 ps over all clock pins. The
register file clock pins are therefore taken off the clock net before the tree
(``cts_setup.tcl``) and hung on the register tree after it (``cts.tcl``).

The three ways are compared below at the slow corner, on estimated wires, in
the functional mode. Latencies are early or late with derates, and the hold
figures are those found before hold repair.

=====================================  ===========  ===========  ===========
Figure                                 A            B            C
=====================================  ===========  ===========  ===========
Clock pins driven by                   leaf net     BUFx4f       BUFx12f
Buffer fed from                                     leaf's net   two levels
                                                    above        above leaf
Earliest clock pin (ps)                150.4 flop   150.4 flop   126.2 file
Latest clock pin (ps)                  246.6 file   259.1 file   199.0 flop
Worst hold before repair (ps)          -44.2        -34.8        -24.2
Endpoints failing hold                 1,125        1,057        539
Hold buffers inserted                  1,707        1,381        699
Setup slack after repair (ps)          +69.2        +108.4       +111.8
=====================================  ===========  ===========  ===========

In A the register files came last, because the 50 fF slowed the leaf buffer
that had been sized for a dozen flops. The worst hold paths ran into the
register files' ``ren_in`` pins, whose hold time is 50 ps. In B the buffer
hung on a level-two net driven by a ``BUFx2``, and its own output reached a
slew of 162 ps at the register file pins. In C the register files are clocked
30 to 50 ps ahead of the flops, which covers most of their hold time and adds
the same to the read path. The worst hold path before repair then lies on the
scan chain.

2 Latency and skew
------------------

The flow's reports after the tree give the following latencies. The flop
figures are the mean and spread of the arrival at the scan flops, each taken
midway between early and late. The latency range covers the register files
too, with derates.

==========================  ===========  ===========
Figure (ps)                 Slow         Fast
==========================  ===========  ===========
Flop mean arrival           174.1        100.9
Flop spread                 16.1         18.1
Latency range, all pins     126.2-199.0  73.1-120.4
Setup slack                 +111.8       +244.2
Hold slack                  +25.1        +10.0
==========================  ===========  ===========

The tree builder made 163 buffers in up to five levels. The stage stops if the
flop spread exceeds 30 ps at either corner. This bound is tested by the flow
and not passed to the tree builder, so it judges the tree rather than shaping
it. A copy of ``cts.tcl`` with the bound at 5 ps stopped as intended::

    Clock arrival at slow 166.7 to 182.7 ps, mean 174.1 ps, spread 16.1 ps
    Error: cts.tcl, 90 cts: flop clock arrivals spread over 16.0505 ps at slow

3 Not checked
-------------

All figures here rest on estimated wires and on the register files' typical
view with 10% derates, so they are estimates. The shift and BIST modes read
the same hold slack as the functional mode, and shift setup was +2.387 ns.
