===================================
Ulithi-SVD project checks
===================================

Ulithi-SVD is signed off level by level, the top ``ulithi_svd`` and the
hardened slice ``svd_slice``. Sign-off does not measure scan chain length,
the latency bounds, the memory read cycle, the SLVT share, the BIST length or
flat timing across the hierarchy. Short scripts in ``scripts/`` measure these
targets (Ulithi-SVD block implementation specification, section Targets) on
the netlists and the testbench. Each one exits non-zero on a miss, and also
on any input that it cannot read, a missing report line, a simulator error or
a time-out.

1 Checks
========

The checks, their make targets and their limits are listed below.
``make checks`` runs every target except ``flat-timing``, which needs the
final layouts, and fails if any of them fails.

=========================  ========================================  ===============================
Target                     Reads                                     Limit
=========================  ========================================  ===============================
``checks-scan``            Netlists of both levels                   400 flops a chain, equal slices
``checks-reset``           Top RTL                                   No X or Z on a control output
``checks-latency``         Slice netlist, latest top bench log       9 and 3 cycles
``checks-readpath``        Netlists of both levels                   3 cells
``checks-vt``              Netlists of both levels                   28% of cells in SLVT
``checks-bist``            Top testbench runs on the RTL             20,000 core cycles
``checks-spares``          Final DEFs of both 1.4 levels             Section 2.6 (1.4 only)
``checks-spares-metal``    Final DEF of the 1.4.1 top, pin list      Section 2.7 (1.4.1 only)
``checks-spares-fix``      Final DEFs of the 1.4 slice, 1.5 top      Section 2.6 (1.5 only)
``flat-timing``            Netlists and parasitics of both levels    Setup at SS, hold at SS and FF
=========================  ========================================  ===============================

The final netlists are the ones that sign-off writes
(``build/signoff/LEVEL/layout/final.v``). Until they exist the checks read
the placed netlists (``build/LEVEL/placed.v``). ``SLICE_CHECK_V`` and
``TOP_CHECK_V`` override the choice.

The release 1.1 top runs the same checks with ``make checks-irq`` and
``make flat-timing-irq``, into ``build/checks_irq/``. They read the 1.1
netlist and parasitics that its sign-off wrote
(``build/signoff/ulithi_svd_irq/``), and the patched RTL, bench, reset
bench and constraints of ``build/ulithi_svd_irq/src/``, which the make
variables ``CHECK_RTL``, ``CHECK_INCLUDES``, ``CHECK_TB``,
``CHECK_RESET_TB`` and ``FLAT_SDC_DIR`` select. The patched reset bench
adds ``apb_irq`` to the outputs that must be known; it failed on a copy of
the 1.1 RTL whose ``apb_irq`` register had no reset (``apb_irq x``). The
1.1 netlist is proved equal to the patched RTL by ``make equiv-irq``
(``tools/README.rst``, section 4).

Releases 1.2 to 1.4 run them likewise, each into a folder of its own. The
1.4.1 top runs them with ``make checks-metal`` and ``make
flat-timing-metal``, into ``build/checks_metal/``, on the 1.4 slice and the
1.4.1 top as their sign-off judged them, with the 1.4.1 sources. The scan
check then takes the pin list of the change, and ``checks-spares-metal``
replaces ``checks-spares``. These 1.4.1 targets run at commit 8b4377e,
since the Makefile no longer builds the 1.4.1 top. Release 1.5 runs the
checks with ``make checks-fix`` and ``make flat-timing-fix``, into
``build/checks_fix/``, on the 1.4 slice and the 1.5 top as their sign-off
judged them, with the 1.5 sources, and ``checks-spares-fix`` judges the
1.5 top's spares by the rules of section 2.6.

Two checks of the model guard release 1.5's zero-shift estimate (section
2.10), outside ``make checks``: CI runs the first, and the second ran in
run 42.

2 Methods
=========

2.1 Scan shift (check_scan.py)
------------------------------

Each level's netlist is simulated in four states in the simulator with the
kit's cell models, copied at run time under ``build/checks/cells`` for the LVT
and SLVT flavours. ``scan_en``, ``test_mode`` and the resets are held high,
and the shift clock is ``core_clk`` in the slice and ``test_clk`` at the top.
Every chain is flushed with zeros for 1,000 cycles and then given 1,000
random bits. A chain passes when its output repeats its input after a fixed
number of cycles, with either polarity and with no unknown bit after the
flush. That number is the chain's length in flops. The top is simulated with
the slice netlist in all eight instances, and each slice chain is traced from
its top scan port to the slice pin. The result file lists every chain and
compares the slice chains across the instances.

The run-time cell models give every flop output a 10 ps delay, because the
netlist has no delays and its clock buffers would otherwise let the scan data
pass two flops in one edge.

2.2 Four-state reset (reset_tb.sv)
----------------------------------

``reset_tb`` holds both resets low for 20 ``apb_clk`` cycles, releases them,
and reads the ``ID`` register over APB. From the release on it checks
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_pready``,
``apb_pslverr``, ``bist_done`` and ``bist_fail`` on every falling edge of
both clocks for 600 core cycles. Registers start unknown, as the simulator
runs in four states.

2.3 Latency (check_latency.py)
------------------------------

The slice netlist is read as a graph of registers joined through
combinational cells. Scan inputs and clock gate enables end a path, so only
functional paths count. The read-to-write-back figure runs from every macro's
``rdata_out`` to any macro's ``wdata_in``. The fewest register stages come
from a breadth-first search. The most come from a longest-path search over the
register groups, in which an edge back into a first-stage register is left
out, because the forwarding into the read stage belongs to a later update.
Any other loop fails the check. The cycle count is the register stages plus
one, from the macro's read edge to its write edge. The pass-through figure is
the fewest register stages from each ``chain_in`` bit to its own
``chain_out`` bit. Paths through the slice's own beats (a READ that starts
a fill, BIST and STATUS) are longer and are not held to the bound.

The chase step is a testbench figure (``FIGURE step_cycles``), which
sign-off's goal judges. The check only compares the latest top bench log with
the bound of 64 cycles, if one exists.

2.4 Memory read cycle (check_readpath.py)
-----------------------------------------

From each ``rdata_out`` bit the deepest combinational path to the first
register is counted in cells, and the path must hold at most three. A cell
whose instance name is missing from the netlist that the layout started from
was added by the layout. Such buffers and inverters are reported apart from
the gates but count towards the three, and any other added cell counts as a
gate. At the top the 64 read data registers of ``u_bd_ram`` stand in a
region along the register file's pin edge, so that the long wire to the
chase engine lies after them (run 21). The run 17 layout, with four
repeaters on ``rdata_out[47]``, fails the check with five cells.

2.5 SLVT share (check_vt.py)
----------------------------

Standard cells are counted by flavour in each level's netlist, without taps,
fill and decap cells, macros and slice instances.

2.6 Spare cells (check_spares.py)
----------------------------------

Release 1.4 places spare clusters in both levels and revision tie pairs at
the top (Ulithi-SVD block specification, section 14). ``make checks-spare``
adds the target ``checks-spares``, which reads the final DEF of each 1.4
level and judges seven items: complete clusters, with every cell within
3 um of its cluster's centroid; the spares' share of the level's standard
cells, fill, taps and decaps aside (1 to 3%); the farthest register from
the centroid of a complete cluster (20 um in the slice, 30 um at the top,
Manhattan); no spare flop in a channel; every spare flop's inputs on its
cluster's tie net and its output open, so that it is on no chain and no
clock; every spare input on a tie-driven net and every spare output open;
and each metal revision bit's tie-low cell loaded and abutted in its row by
an open tie-high cell. The floorplan check leaves the spares out of the
slice's starting utilization and reports their share beside it, and both
it and the scan check leave the spare flops out of the chains.

2.7 Spares after a metal-only change (check_spares.py, eco_record.py)
---------------------------------------------------------------------

Release 1.4.1 uses 24 spares of the top (Ulithi-SVD block specification,
section 15.3). On a level changed in metal the spare check also reads the
committed pin list of the change (``flow/ulithi_svd_metal/eco.tsv``) and the
metal revision that the change sets. It names the spares that the fix used,
and each pin that the list gives must be on the listed net (``eco_pins``).
Every other spare must still be tied and open (``tie_inputs``), and each
revision pair must drive its bit from the tie cell that the metal revision
selects, with the other cell open. The cluster, share and spare flop items
of section 2.6 are judged as in 1.4, with the used cells left out of the tie
tests. The spares left of each type and the farthest register from a
complete cluster are reported but not judged, because the fix uses up
clusters. A used spare is no open item, so this mode reads no
``signoff/pending``, which holds the sign-off command's items only.

``eco_record.py`` writes the ECO record of the hand-off (Ulithi-SVD
integration notes, section 15.3) from the final DEFs of the 1.4 and 1.4.1
tops. It lists each used spare with its instance, cell, place and each
pin's net before and after, the pins of other cells and the spare flop's
clock and scan pins, the nets routed again and the layers changed. It is a
record: it exits 1 only when a row of the pin list is not connected as
listed.

The scan check (section 2.1) takes the same pin list on the 1.4.1 top
(``--eco``). Each spare flop that the list names must then be on a chain,
and it is left out of the spare item, which still fails any other spare
flop found on a chain. The flop lengthens the chain of ``scan_in[79]`` from
322 to 323 flops and makes it invert.

Each stage of the change compares its DEF with that of the stage before,
net by net (``flow/ulithi_svd_metal/eco_def.py verify``). It fails unless
every net that differs is one that the stage routed, or one removed that
had no wire, and every routed net lies on the stage's layers (block
specification, section 15.4).

2.8 BIST (check_bist.py)
------------------------

The top testbench runs its ``bist`` test once and its ``bist_fault`` test 97
times, one run at a time. Each of the 49 macros gets a run with bit 9 of word
5 stuck at 1 on reads, and each of the 48 slice macros a run with bit 9 of the
write mask stuck on. The top macro's model has no mask fault. The faults are
set through the macro models' parameters from a small generated module. The
testbench fails unless ``bist_fail`` and the result registers read over APB
show exactly the expected macro. The check reads ``FIGURE bist_cycles`` from
every log and needs a passing run for every fault. For a speed grade it
takes the grade's period (``--period``), which every run passes to the
testbench as ``+period_ns``; the 1.3 checks run at 1.000 ns.

2.9 Flat timing (flat_timing.py)
--------------------------------

Both netlists are read into OpenSTA and linked flat. The top's parasitics are
read once and the slice's once for each instance with ``read_spef -path``.
Each of the three modes is timed at the slow and the fast corner in a session
of its own, with the mode's constraints as sign-off reads them. The report
gives WNS and TNS of setup and hold, the parasitic annotation, every hop from
``u_slice_N/chain_out_*`` to ``u_slice_N+1/chain_in_*``, and the worst paths
between the top and each slice. ``FLAT_STAGE=final`` reads sign-off's final
netlists and extracted parasitics with propagated clocks.
``FLAT_STAGE=placed`` reads the placed netlists with parasitics that OpenROAD
estimates from the placed layouts, and ideal clocks, so its figures are
estimates.

Every driver that the parasitics leave unannotated is classed: a tie cell,
an output with no load (such as a full adder's unused ``CON``), or a driver
with a load. The run fails on any driver of the last kind, and on any
missing figure, hop or annotation count.

2.10 Zero-shift estimate (smin_estimate.py, zero_shift_study.py)
----------------------------------------------------------------

Release 1.5 takes the zero shift also from an estimate of the block's
smallest singular value in fixed-point logarithms (Ulithi-SVD block
specification, section 3.3.2). ``python3 model/smin_estimate.py --check N``
runs the estimate and the Demmel-Kahan recurrence in float64 side by side
on N random blocks of 2 to 64 entries whose exponents spread up to +-30,
and fails when a step is more than 0.1 from the float64 step in log2, or
when a decision that differs from the float64 test lies more than 0.2 from
the threshold. With N = 20,000 the worst step is 0.081 and the farthest
differing decision 0.131 (run 42). ``python3 model/zero_shift_study.py``
runs the bit-exact chase with the 1.4.1 test and with the 1.5 test on
20,000 random 3 x 3 and 1,000 random 8 x 8 B with exponents within +-20,
counts the problems that end by the sweep limit and those whose singular
values are off the float64 ones by more than 1e-4, and fails if any
problem stalls with the 1.5 test. CI also regenerates ``tests/cases_fix``
and ``rtl/smin_tables.vh`` from the model and compares them with the
committed case files and the 1.5 sources.

3 Results
=========

The scan and BIST simulation results and the flat timing report are
hand-off items. They are written by the scripts as listed below and carry
the name of their generator. ``make results`` runs the checks and the flat
timing of the final netlists, and copies the three hand-off files into
``results/``, where they are committed.

==========================================  ==================================  ==========================
File                                        Content                             Committed as
==========================================  ==================================  ==========================
``build/checks/scan_results.txt``           Every chain's length, both levels   ``results/scan_shift.txt``
``build/checks/bist_results.txt``           BIST length and every fault run     ``results/bist.txt``
``build/checks/flat_timing_STAGE.txt``      Flat timing by mode and corner      ``results/flat_timing.txt``
                                                                                (``final`` stage)
``build/checks/latency.txt``                Latency figures                     not committed
==========================================  ==================================  ==========================

4 Rejected inputs
=================

Each check was run once on a bad input in ``tests/cases/checks_bad/`` and
failed, as listed below. ``make checks-bad`` repeats all seven and fails if
any check accepts its input.

========================  ===================================  ==================================================
Check                     Bad input                            Failure seen
========================  ===================================  ==================================================
Scan shift                ``scan_slice.v``, second chain cut   ``FAIL chain scan_in[1]: scan_out never repeats
                                                               scan_in``
Four-state reset          ``reset_top.v``, valid not reset     ``RESET FAIL`` with ``m_axis_tvalid x`` on every
                                                               edge
Latency                   ``latency_slice.v``                  ``FAIL read_to_write`` at 10 cycles and
                                                               ``FAIL pass_through`` at 4 stages
Memory read cycle         ``readpath_slice.v``                 ``FAIL read_path``, 4 cells
SLVT share                ``vt_slice.v``                       ``FAIL slvt_share``, 60.0%
BIST                      ``bist_slow.log``                    ``FAIL bist_slow: 20480 cycles``
Flat timing               A parasitics file that is missing    ``ERROR missing or empty``
========================  ===================================  ==================================================

The flat timing's annotation count was also seen to fail once, by hand and
outside ``make checks-bad``, since it needs both final netlists: with the
slice's parasitics given as the top's, every session ended ``FAIL ... 44280
loaded drivers without parasitics`` (of 45,777 drivers not or partly
annotated, 1,404 had no load and 93 were tie cells).

The spare check is seen to reject six bad copies of the 1.4 final DEFs on
every ``make checks-spare``: ``scripts/test_spare_checks.sh`` writes them
and requires the named item to fail, as listed below. Both good DEFs must
pass.

=============================================  ============================================
Bad copy                                       Items that fail
=============================================  ============================================
A spare flop moved into a channel              ``clusters``, ``flop_channels``
A cluster's ``xor2`` removed                   ``clusters``, ``reach``
A cluster's buffer moved 10 um east            ``clusters``, ``reach``
Revision bit 0's tie-high moved 5 um east      ``revision``
A spare input moved onto a design net          ``clusters``, ``reach``, ``tie_inputs``
A slice cluster removed                        ``reach``, a register at 29.17 um
=============================================  ============================================

Given the 1.4.1 top's final DEF, the same script also writes five bad
copies of it, each of which the 1.4.1 spare check must reject at its item,
as the following table lists, and it must pass the good DEF with the
committed pin list.

=============================================  ============================================
Bad 1.4.1 copy                                 Rejected by
=============================================  ============================================
A used spare's input back on its tie net       ``eco_pins``
An unused spare's input on a design net        ``clusters``, ``tie_inputs``
An unused spare's output driving a design pin  ``tie_inputs``
Metal revision bit 0 back on its tie-low cell  ``eco_pins``, ``revision``
A used NAND2 spare resized to ``NAND2x1p5``    ``clusters``, ``eco_pins``
=============================================  ============================================

The scan check with the 1.4.1 pin list is seen to reject the 1.4 top's
netlist (``not on a chain: spare_c009_sdf``). The stage comparison is seen
to reject two bad copies of the stage ``invalid`` on every
``make checks-metal`` (``flow/ulithi_svd_metal/test_eco_def.sh``): one in
which a net that no row names moved by one database unit, and one in which
a routed net reaches M5. The two-step equivalence proof of the 1.4.1 top
refused a copy of its netlist with the flag inverted at the ``ao21`` spare
(``INCONCLUSIVE``, exit 2, run 40).

The estimate check rejects a softplus table skewed by 2 on every CI run
(``FAIL a step is 0.130 from the float64 recurrence`` and ``FAIL a decision
differs 1.243 from the threshold``).

The unit benches of ``make test-units`` (section 6) are seen to reject
three wrong copies of the 1.3 sources on every ``make test``: the held
write's hit in ``bd_ram`` with ``mem_ren`` taken as 1 (``held write of word
N not released``, 917 errors), a same-word read and write let through to
the macro (``macro sees a read and a write``, 6,267 errors), and the
128 x 64 wrapper's write gate clocked by the inverted clock (``written
before the rising edge``, 2,674 errors).

5 Not covered
=============

The scan simulation checks shifting only, not capture. The latency figures
are structural and say nothing of the cycles that the control adds to a
beat. Flat timing at the placed stage has no clock tree and no extracted
parasitics.

6 Unit benches
==============

``tests/unit/tb_bd_ram_order.sv`` drives ``bd_ram`` alone with random
reads and writes on four words for 20,000 cycles, in the four-state
simulator, and watches the macro's pins inside the wrapper. It keeps the
words as written at the port and as written at the macro. In a cycle in
which the macro's write port is idle, every word on which the two differ
must be the word that the cycle's read names (Ulithi-SVD block
specification, section 3.7: a held write goes to the macro in the first
cycle in which no read names its word), the macro must never see a read
and a write of one word, and once the ports rest every word must have
reached the macro. It passes on the 1.0 and 1.3 sources with 8,164 cycles
that hold a write, and fails unless the traffic held and released writes.
The top's benches cannot reach a held write, since the engine never reads
and writes one word in one cycle, so the top's mutant ``bd_ram.v:47``
survives there; this bench catches it.

``tests/unit/tb_sram_write_edge.sv`` drives both macro wrappers,
``sram_2p_128x64`` and ``sram_2p_64x64``, with random writes and reads of
other words on eight words for 4,000 cycles, its inputs changing just
after each rising edge as a register's would. A written word must still
hold its old value just after the falling edge of its cycle and its new
value just after the rising edge that ends it, and every read must return
the contents before that edge (Ulithi-SVD block specification, sections
4.3 and 12.1). A write that lands half a cycle early changes no read data
where no read meets its word, so the slices' benches cannot see it, and
the 1.2 and 1.3 slices' mutant of the write gate's clock survives their
sign-off; this bench catches it.

``tests/unit/run_unit.sh`` runs either bench on one source tree. Both pass
on the 1.0 and 1.3 sources.
