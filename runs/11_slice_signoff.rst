Run 11: slice sign-off passes
=============================

The whole sign-off of the slice was run again at commit f7dc928 on the
layout of run 09 (``signoff run signoff/svd_slice.toml -j 8 --record``),
after three changes outside the layout: the official slice bench's six runs
replaced the placeholder run, the scan chains were declared as inserted in
layout, and the macro fault hook was made to find its macro in flattened
netlists.

1 Result
--------

The run ended ``SIGNOFF PASS svd_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The check lines were these::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  macros       7 of 7 items passed, 39 s
    PASS  crossings    6 of 6 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        54 of 54 items passed, 70 s
    PASS  corners      14 of 14 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 71 s
    PASS  routing      6 of 6 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 132 s
    PASS  bench        9 of 9 items passed, 134 s
    PASS  clocks       15 of 15 items passed, 156 s
    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  constrained  26 of 26 items passed, 156 s
    PASS  sdc          29 of 29 items passed, 156 s
    PASS  gatesim      12 of 12 items passed, 167 s
    PASS  power        3 of 3 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  ir           2 of 2 items passed, 201 s
    PASS  drc          3 of 3 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 260 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The main figures, also written to ``runs/signoff.csv``, are the following.

=====================  ==========
Figure                 Value
=====================  ==========
Setup slack            +0.128 ns
Hold slack             +0.013 ns
Power (workload)       39.6 mW
Synthesized cells      10,979
Die area               6,765 um2
Wire length            95,564 um
Pass-through           2 cycles
Slice BIST             2,564 cycles
=====================  ==========

2 Notes
-------

Power and IR drop rest on the register files' typical-only Liberty plus
1.5 mW each from the specification, so both are estimates. The DRC deck ran
on 36 of the die's 78 windows. The mutant check passed its bars with four
survivors, listed in the test records: a count bit that needs 32
uncorrectable decodes, the queue-full guard that the head's spacing never
reaches, a clock gate's reset opening, and a reset value of the BIST
sequencer's element counter.
