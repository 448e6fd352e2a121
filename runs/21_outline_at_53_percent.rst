Run 21: slice outline at 53%, top read cycle and reproducible GDS
===================================================================

The slice outline was sized from the netlist before the scan swap, so the
placed slice started at 54.6% of its core against the specification's 53%.
The floorplan step now counts each flop at the area of the scan flop that
replaces it, 3,476.8 um2 in all, and asks for a core of 6,560 um2. Both
levels were then rebuilt with ``make gds-slice views-slice gds-top
views-top`` at 4 threads and signed off, the slice at commit 4320dd4 and
the top from a work tree of that commit (code as at 2750806, which added
only a simulation-only assertion), each with ``-j 4 --record``.

1 Slice outline
---------------

The first try rounded the width to the nearest 0.432 um column, a core of
53.136 x 123.120 um at 53.15%. Its detailed route ended with 949
violations, all on M4 and V5 within 0.1 um of x = 45.85 um, the pin edge of
the east register-file column. Off the 2.16 um M5 strap pitch, that column
stood 0.95 um from a strap pair, where the west column and every earlier
layout had a strap at the macro's edge. Both core sides are now kept on the
2.16 um grid, and of the grid points next to the plan's 64:150 shape the
one nearest 53% is taken::

    Slice outline 56.160 x 123.120 um, core 54.000 x 120.960 um, 53.23% of 3476.8 um2
        (3333.7 um2 before the scan swap)
    PASS utilization      53.32% of the 54.000 x 120.960 um core in the netlist's cells and
        macros as placed (plan 53% within 0.5 points)
    [INFO DRT-0199]   Number of violations = 0.

``scripts/check_floorplan.py`` rejects the old core with the same cells::

    FAIL utilization      54.56% of the 51.840 x 123.120 um core in the netlist's cells and
        macros as placed (plan 53% within 0.5 points)

The top follows from the slice: a pitch of 68.160 um, channels of 12.000 um
and a die of 543.672 x 166.050 um (3.27:1). Its first route ended with 56
M6 spacing faults at the west edge of slice 2 and the east edge of slice 3,
where the strip grid's M6 straps stopped 48 nm from the slices' own. A
0.5 um halo on the slice grid keeps the channel straps clear, and the route
then ended clean.

2 Top read cycle
----------------

``make checks-readpath`` found AO331 and four repeaters between
``u_bd_ram``'s register file and ``read_register[47]`` in run 17. The 64
read data registers sat 85 to 105 um east of the macro's pins, next to
their loads in the chase engine. They now stand in an inclusive region of
8 um along the macro's pin edge, so the long wire moves to their outputs.
The check counts gates and added buffers together against the limit of
three::

    run 17  FAIL read_path  u_bd_ram.u_sram.u_macro: 5 cells at most on 64 read bits (limit 3),
            worst rdata_out[47] with 1 gates and 4 buffers or inverters added by the layout
    run 21  PASS read_path  u_bd_ram.u_sram.u_macro: 2 cells at most on 64 read bits (limit 3),
            worst rdata_out[32] with 1 gates and 1 buffers or inverters added by the layout:
            AO331x1 HB1xp67

The top's setup slack at SS rose from +0.060 to +0.076 ns.

3 Reproducible GDS
------------------

Run 16 failed the top's ``levels`` check because a rebuilt slice GDS
differed from the signed-off one in its write times only. Both final GDS
files are now written by ``scripts/gds_stable.py``, which zeroes the dates
of the library and structure headers and changes no other byte. The slice
was then built twice from commit fb8eeea, once in the work folder and once
in a fresh clone with an empty build folder (the whole flow from synthesis,
68 s)::

    d26f09015f0d1e3fe675c3b5c91bf3621fb18f2718755c6466d983119837baed  clone/svd_slice.gds
    d26f09015f0d1e3fe675c3b5c91bf3621fb18f2718755c6466d983119837baed  work/svd_slice.gds
    583a20d469b3d49bb1503d8c41ff6bd1563213ca7fd86682bb783fdad8a8a265  clone/svd_slice.def
    583a20d469b3d49bb1503d8c41ff6bd1563213ca7fd86682bb783fdad8a8a265  work/svd_slice.def

A second top build from the rewritten slice GDS also repeated the top's
routed timing exactly (func setup +0.048 ns and hold +0.034 ns at SS in
the flow's own report).

4 Sign-off
----------

The slice ended ``SIGNOFF PASS svd_slice: 28 passed``. The top ended
``SIGNOFF FAIL ulithi_svd: 27 passed; failed: ir``::

    ERROR ir           1 of 2 items passed, 773 s
            error drop/VDD: power.sources: ['M9', 15.284, 162.819] lies on no wire of VDD

The bump table in ``signoff/ulithi_svd.toml`` was still that of the
525.366 um die. It was written again by ``flow/ulithi_svd/bumps.py`` from
the new placed DEF (44 VDD and 33 VSS bumps), and the placed top is now
refused while the committed table differs from the one its layout gives.
With the new table, ``--only ir`` passed at commit f6bf9d1 (1.15% on VDD
and 1.28% on VSS, of the top's 2.0%). Every other check passed, the levels
check on the slice's own run among them.

5 Results
---------

The following table compares the figures with run 17.

=============================  ==================  ==================
Figure                         Run 17              Run 21
=============================  ==================  ==================
Slice die (um)                 54.000 x 125.280    56.160 x 123.120
Slice die area (um2)           6,765.1             6,914.4
Slice start utilization        54.6%               53.32%
Top die (um)                   525.366 x 168.210   543.672 x 166.050
Top die area (um2)             88,371.8            90,276.7
Channels (um)                  11.856              12.000
Slice setup, SS (ns)           +0.128              +0.139
Slice hold, FF (ns)            +0.013              +0.013
Top setup, SS (ns)             +0.060              +0.076
Top hold, FF (ns)              +0.013              +0.014
Top read cycle (cells)         5                   2
Slice IR drop                  0.23%               0.23%
Top IR drop, VDD / VSS         1.21% / 1.34%       1.15% / 1.28%
Top power (mW)                 331.8               331.9
Top wire length (um)           291,957             300,914
=============================  ==================  ==================

Not run here: the project's own checks and the flat timing, which the clean
run of ``make signoff`` that follows covers.
