Run 17: both levels signed off
==============================

After the reset-guarded assertions (commit 21323ae), both levels were
rebuilt by ``make gds-slice views-slice gds-top views-top image-top`` from
that commit's files, and the whole sign-off was run at commit 00a326b, first
on the slice and then on the top, each with ``-j 8 --record``. The slice run
took 4.5 minutes and the top run 26.4 minutes (the DRC deck 26 of them, the
mutants 26, side by side). Before the top run, ``--only gatesim`` on the top
passed 24 of 24 items, from every start on both netlists.

1 svd_slice
-----------

The run ended ``SIGNOFF PASS svd_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        54 of 54 items passed, 70 s
    PASS  routing      6 of 6 items passed, 70 s
    PASS  corners      14 of 14 items passed, 70 s
    PASS  macros       7 of 7 items passed, 82 s
    PASS  rtl          6 of 6 items passed, 82 s
    PASS  crossings    6 of 6 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  bench        10 of 10 items passed, 118 s
    PASS  exceptions   3 of 3 items passed, 143 s
    PASS  constrained  26 of 26 items passed, 143 s
    PASS  clocks       15 of 15 items passed, 143 s
    PASS  sdc          29 of 29 items passed, 144 s
    PASS  gatesim      14 of 14 items passed, 184 s
    PASS  power        3 of 3 items passed, 184 s
    PASS  ir           2 of 2 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  drc          3 of 3 items passed, 250 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS svd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 ulithi_svd
------------

The run ended ``SIGNOFF PASS ulithi_svd: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``. Each of the eight slices was taken from
the slice's own run above (``levels``), with its 39.64 mW::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  bench        17 of 17 items passed, 193 s
    PASS  macros       11 of 11 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  crossings    15 of 15 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        54 of 54 items passed, 266 s
    PASS  corners      14 of 14 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  rtl          7 of 7 items passed, 502 s
    PASS  routing      6 of 6 items passed, 510 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  constrained  26 of 26 items passed, 683 s
    PASS  clocks       21 of 21 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 683 s
    PASS  sdc          31 of 31 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulithi_svd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Figures
---------

Both rows of ``runs/signoff.csv`` come from these runs.

==========================  ====================  ====================
Figure                      svd_slice             ulithi_svd
==========================  ====================  ====================
Setup slack, func SS        +0.128 ns             +0.060 ns
Hold slack, worst corner    +0.013 ns (FF)        +0.013 ns (FF)
Setup slack, shift SS       +2.394 ns             +3.759 ns
Static IR drop              0.23% VDD, 0.22% VSS  1.21% VDD, 1.34% VSS
Share of the 3% limit       1.0%                  2.0%
Power (workload)            39.6 mW               331.8 mW
Macro power in that         37.2 mW               322.8 mW
Clock latency, SS           0.166 ns              0.336 ns (core_clk)
Clock skew                  0.014 ns              0.029 ns
Port register skew          0.008 ns              0.016 ns
Coverage, lines/branches    100% / 98.9%          97.2% / 93.6%
Mutants, all/control        96.7% / 95%           86.7% / 85%
Synthesized cells           10,979                27,541
Placed cells                13,198                43,863
Die                         54.000 x 125.280 um   525.366 x 168.210 um
Wire length                 95,564 um             291,957 um
Crossings                   0                     493, all listed
DRC deck markers judged     0                     0
==========================  ====================  ====================

4 Clock trees
-------------

Sign-off's mean clock arrival at the registers (ns) at each corner, in func
and mbist (core_clk) and shift (test_clk), and its skew figures:

=============================  ======  ======  ======
Arrival                        SS      TT      FF
=============================  ======  ======  ======
svd_slice core_clk             0.166   0.122   0.097
ulithi_svd core_clk            0.336   0.249   0.201
ulithi_svd apb_clk             0.088   0.065   0.052
ulithi_svd test_clk (shift)    0.335   0.248   0.200
=============================  ======  ======  ======

Clock skew was 0.014 ns in the slice and 0.029 ns at the top, and port
register skew 0.008 and 0.016 ns (limit 0.0588 ns). The flow's report of
the routed top (``make route-top``, func) gives, in ps:

======  =======  =======  =====  =========  ===========  ========  ==========  ========  ======
Corner  lat_min  lat_max  skew   flop_mean  flop_spread  pin_mean  pin_spread  view_ins  offset
======  =======  =======  =====  =========  ===========  ========  ==========  ========  ======
slow    168.4    378.6    210.1  337.6      26.3         185.3     8.8         162.4     +10.2
fast    105.3    229.9    124.6  200.6      20.7         116.4     7.1         99.3      +15.0
======  =======  =======  =====  =========  ===========  ========  ==========  ========  ======

``pin_spread`` is the spread of the eight slices' clock pins (limit 20 ps),
``view_ins`` the slice view's insertion delay, and ``offset`` the slices'
latest flops less the top's mean flop arrival. The skew column spans the
slice pins to the top's flops, which the view's insertion makes up. In the
slice the flow read 120.0 to 189.6 ps of latency (skew 69.6 ps, from the
register files' pins to the flops) at SS and 69.2 to 112.0 ps (42.8 ps) at
FF, with the flops within 12.6 and 13.4 ps.

5 Notes
-------

* The top's macro power includes the eight slices at their own run's
  39.64 mW, of which 37.2 mW is their register files: sign-off takes each
  register file's typical-only Liberty power and adds the specification's
  1.5 mW (slice) or 1 mW (top) from ``power.macro_mw``. Drop and power are
  therefore estimates, and higher than the specification's figures alone.
* The top's drop is measured from the feed points of the bump table in
  ``signoff/ulithi_svd.toml`` (``bumps.py``); the slice's own 0.23% comes
  on top of it, for 1.57% on VSS against the 3% limit.
* The DRC deck ran on 36 of the slice's 78 windows and on 181 of the top's
  901, as sign-off draws them; markers of the classes that stock blocks
  break too (320,031 at the top) were counted and not judged. The other
  windows were not checked.
* The mutant survivors are the same mutations as in run 12, with the same
  reasons there: at the top 1, 12, 25, 26 (the default draw) and 101, 104,
  105 (control) in this run's numbering, which moved 11, 24 and 25 of run
  12 by one; in the slice 18 and 103.
