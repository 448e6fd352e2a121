Run 40: release 1.4.1, a metal-only change of the routed 1.4 top
=================================================================

Release 1.4.1 adds ``STATUS.INVALID`` and sets the metal revision to 1 by
metal alone, on the routed 1.4 top (Ulithi-SVD block specification,
section 15). The change was made and signed off in the working build on
2026-12-24, from commit c7e7ca4 (the 1.4 build, whose top GDS equals the
released 869addd5) to commit 3d9506c, and recorded with ``--record`` at
that commit. This record gives what the runs decided. Run 41 signs the
release off from a fresh clone.

1 What the runs decided
-----------------------

*The revision stage.* Metal revision bit 0 was moved alone first, with
every other net held. Only the bit's net ``_10088_`` changed: the end of
one M2 segment and one V1 moved from the ``L`` pin of ``u_metal0_lo`` to
the ``H`` pin of ``u_metal0_hi`` beside it, and the open net of the tie-high
cell went. ``signoff run signoff/ulithi_svd_metal_revision.toml --only
frozen``, holding the base layers and every layer from V3 and M4 up, passed
18 of 18 items, which shows the claim of block specification, section
14.2 (a revision bit changes M1 to M3 near its pair). Its figures read
``cells_removed=1``: that is ``u_metal0_lo``, whose only pin is now open.
The cell stays in place (``base_layers`` 0 changes), and the ECO record
counts no cell removed.

*Held nets.* The first trial of the fix routed the 55 changed nets by the
router's incremental mode with every other net marked dont-touch. The
router reported no violation, but it moved two held nets beside the new
finite term to make way::

    NEW M5 ( 185196 13980 ) ( * 14288 )     (1.4)
    NEW M5 ( 185196 14076 ) ( * 14288 )     (trial)

with the VIA45 under it, so V4 and M5 changed (found by the ECO record and
by review, design review finding 48). Each stage now routes a copy in which
every other net's wires are FIXED and compares its result with the stage
before. With that, only the listed nets changed::

    eco_def: PASS 1 listed nets on M1,M2,M3,V1,V2, every other net as before
    eco_def: PASS 55 listed nets on M1,M2,M3,M4,V1,V2,V3, every other net as before

and ``frozen`` of the 1.4.1 sign-off passed its 16 items (base layers,
pins, pin order, outline, and V4 to V9, M5 to M9 and Pad unchanged). Each
stage routed in about two seconds with no violation.

*Equivalence.* The equivalence job of 1.4 found no relation between the 1.4.1
netlist and its RTL (``INCONCLUSIVE``, exit 2): with the hints of a
synthesis of the 1.4.1 RTL after 8 minutes (``ladder: budget-exhausted``),
with no hints after 5, and with the 1.4 hints it had not ended after 7.
The unpaired register was ``spare_c009_sdf``. The proof now goes through
that synthesis: RTL against the synthesized netlist with its hints, then
that netlist against the layout's, both ``EQUIVALENT`` in 31 s
(``make equiv-top-metal``). A copy of the netlist with the flag inverted at
``spare_c009_ao21/A1`` was refused (``INCONCLUSIVE``, exit 2). Sign-off's
``rtl`` proved ``invalid_q``: its 60 points left to random runs are all
``u_chase.u_fma.s2_product_high`` bits, as in 1.4.

*Scan.* The scan check failed the stitched spare flop as a spare on a
chain (finding 52). With the pin list it now passes: 88 chains of 179 to
323 flops, ``scan_in[79]`` 323 (322 in 1.4) and now inverting.

*Bench.* Sign-off's design check allows 12 bench runs, so the INVALID tests
run at the end of ``+test=special`` as well as alone (``+test=invalid``).
The tests fail on the 1.4 RTL (20 errors, ``STATUS 004 at the end, expected
404``) and on six wrong copies of the 1.4.1 RTL (set term left out,
e_(n-1) not ignored, no clear at the first beat, d alone checked, U and V
beats flagged, a missing ``tlast`` clearing the flag).

*Synthesis estimate.* Synthesis of the 1.4.1 RTL reads the period missed by
60 ps on the ``test_mode`` path, as 1.4 does, which run 39 traces to the
tie cells.

2 Sign-off
----------

The first full sign-off of the working build (``build/signoff/
ulithi_svd_metal``) passed 31 checks and failed ``record``, since
``runs/signoff.csv`` had no row for the new configuration. The run with
``--record`` at commit 3d9506c wrote the rows. The following table gives
the 1.4 top of run 38 beside the 1.4.1 top of this run
(``scripts/release_table.py``).

============================  ================  ==================
Figure                        Top 1.4 (run 38)  Top 1.4.1 (run 40)
============================  ================  ==================
Period (ns)                   1.000             1.000
Setup func, SS / FF (ns)      +0.018/+0.239     +0.018/+0.238
Setup mbist, SS / FF (ns)     +0.018/+0.239     +0.018/+0.238
Setup shift, SS / FF (ns)     +3.678/+4.037     +3.677/+4.037
Hold func, SS / FF (ns)       +0.031/+0.013     +0.031/+0.013
Hold mbist, SS / FF (ns)      +0.031/+0.013     +0.031/+0.013
Hold shift, SS / FF (ns)      +0.031/+0.013     +0.031/+0.013
Cells placed                  47,156            47,156
Cell area (um2)               6,638.8           6,638.8
Power at the workload (mW)    128.25            128.25
Workload energy (nJ)          23,770.2          23,770.7
IR drop VDD / VSS (%)         0.43/0.47         0.43/0.47
Clock skew (ps)               42.0              42.0
Lines / branches covered (%)  98.06/94.7        98.66/95.4
Mutants, all / control (%)    86.7/85           86.7/85
BIST cycles (bench)           2,360             2,360
Step cycles, longest          42                42
Workload problem time (ns)    183,597           183,597
============================  ================  ==================

The table's "cells synthesized" row is left out: for 1.4.1 the
configuration names the final netlist as ``files.synth`` (47,155 cells),
since no synthesis made it. The following table gives the project's own
figures of both tops.

============================================  ===================  =====================
Figure                                        Top 1.4 (run 38)     Top 1.4.1 (run 40)
============================================  ===================  =====================
Worst setup at SS (ps), endpoint              18.1, ``table_m``    17.9, ``table_m``
Endpoints within 50 ps of the worst, SS       104                  104
Flat timing setup SS / hold SS / hold FF (ns) +0.018/+0.031/+0.013 +0.018/+0.031/+0.013
Flat timing, shift setup at SS (ns)           +3.680               +3.679
Scan chains                                   88 of 179 to 322     88 of 179 to 323
SLVT share                                    13.2%                13.2%
Spare cells unused (tie cells aside)          588 of 588           564 of 588
Complete clusters                             49                   41
Farthest register from a complete cluster     18.21 um             34.36 um (20 beyond
                                                                   30 um)
Nets changed from 1.4                         .                    57 (24 new, 32
                                                                   rewired, 1 removed)
Layers changed from 1.4                       .                    M1, V1, M2, V2, M3,
                                                                   V3, M4
============================================  ===================  =====================

The nets and layers come from the ECO record (``make eco-record-metal``),
the endpoints from ``make report-classes-metal``, the rest from
``make checks-metal`` and ``make flat-timing-metal``. In the same timing
report, the new flop's setup at SS is 311.6 ps (from ``bd_data_q[55]``,
nine cells and 76 um of wire), the new scan link from its QN into
``resp_rdata_q[10]/SI`` holds 21.3 ps at FF, its own scan input 28.6 ps
and its next-state path 39.6 ps, against the top's least hold of 13.1 ps.

3 Not checked
-------------

Sign-off's DRC deck ran on 187 of the top's 935 windows, as in 1.4, which
need not include the windows of the changed nets; the router's own check
found no violation. The kit has no antenna rules. Scan capture was not
simulated, and no patterns were generated for the longer chain. The
interrupt's bracket checks and the flag's behaviour on a netlist were run
only as far as sign-off's ``gatesim`` runs the bench. ``make signoff-all``
was not run.
