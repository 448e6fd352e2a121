Run 09: first whole slice sign-off
==================================

The routed slice of run 08 was judged by one whole run of
``signoff run signoff/svd_slice.toml --out build/svd_slice/signoff -j 8``,
which took 4.5 minutes. The layout checks and all timing checks passed. The
run failed on the slice bench, which has no rotations test yet, and on the
equivalence checks, which lack the configuration's entry for the scan chains.

1 Figures
---------

The run reported the following figures.

==============================  ==============
Figure                          Value
==============================  ==============
Die (um)                        54.0 x 125.28
Core utilization                58.0%
Placed cells (no fill or taps)  13,198
Registers                       1,964
Setup slack, func, SS (ns)      +0.128
Hold slack, func, FF (ns)       +0.013
Hold slack, func, SS (ns)       +0.033
Shift setup, SS (ns)            +2.394
Clock latency (ns)              0.166
Clock skew (ns)                 0.014
Port skew (ns)                  0.008
Clock slew, typical (ps)        25.1
Wire length (um)                95,564
Router violations               0
DRC violations                  0
==============================  ==============

The mean clock arrival at the flops was 0.166 ns at SS, 0.122 ns at TT and
0.097 ns at FF. The BIST mode read the same slack as the functional mode.

2 Summary
---------

The run printed the following summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  grid         7 of 7 items passed, 11 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 38 s
    FAIL  equiv        4 of 6 items passed, 41 s
    PASS  macros       7 of 7 items passed, 47 s
    PASS  crossings    6 of 6 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 75 s
    ERROR coverage     1 of 2 items passed, 84 s
    PASS  routing      6 of 6 items passed, 107 s
    ERROR power        0 of 1 items passed, 107 s
    ERROR ir           0 of 1 items passed, 107 s
    FAIL  bench        0 of 1 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        54 of 54 items passed, 137 s
    PASS  corners      14 of 14 items passed, 137 s
    FAIL  rtl          4 of 6 items passed, 149 s
    FAIL  gatesim      0 of 2 items passed, 179 s
    ERROR mutants      0 of 1 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  constrained  26 of 26 items passed, 190 s
    PASS  clocks       15 of 15 items passed, 190 s
    PASS  sdc          29 of 29 items passed, 190 s
    PASS  drc          3 of 3 items passed, 267 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL svd_slice (not signed off): 19 passed; failed: bench, coverage,
        mutants, gatesim, equiv, rtl, power, ir, goals, record; not applicable:
        frozen, antenna, rebuilt, levels, faults

3 Failing checks
----------------

The bench, and every check that runs it, stopped at the missing test::

    FAIL  bench        0 of 1 items passed, 109 s
            fail run/test=rotations: BENCH FAIL unknown test rotations
    ERROR power        0 of 1 items passed, 107 s
            error run: the workload test=rotations fails on the final netlist
    ERROR goals        0 of 1 items passed, 0 s
            error bench_max_pass_cycles: this run measured no figure bench_max_pass_cycles

The same cause stopped coverage, mutants, gatesim and ir. The equivalence
checks compared the stitched scan chains with a netlist that has none::

    FAIL  equiv        4 of 6 items passed, 41 s
            fail outputs: 8 of 76 outputs differ from the synthesised netlist: scan_out[0], ...
            fail registers: 1964 of 1964 registers' next states differ from the synthesised netlist
            note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)

The rtl check failed in the same way against the RTL. A copy of the
configuration with the following entry passed both equiv and rtl (6 of 6
items each), compared with ``scan_en`` held at 0.

.. code-block:: toml

    [[inserted]]
    hold   = { scan_en = 0 }
    ports  = ["scan_in*", "scan_out*"]
    stage  = "layout"
    reason = "scan chains are stitched by location after the first global placement"

The record check found no row for the slice in ``runs/signoff.csv``, since no
run has been recorded yet.

4 Open items
------------

Each failing check stands in ``signoff/pending`` with its figure. The bench
items wait for the slice bench's rotations test, and equiv and rtl for the
``[[inserted]]`` entry in the slice's configuration. Power and IR drop were
not measured, so the 1.0% drop limit is still unjudged.
