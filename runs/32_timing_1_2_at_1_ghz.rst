Run 32: release 1.2 layouts timed at 1.000 ns
=============================================

Both signed-off 1.2 levels were timed against the constraints of the 1 GHz
grade, before any change for release 1.3. Each level was read as its
sign-off judged it, from the sign-off's netlist and extracted parasitics,
with the register files and (at the top) the slices by their Liberty views,
in one OpenSTA session in openroad for each mode and corner. The
constraints were the build's patched 1.3 copy, with ``core_clk`` at 1.000
ns, the slice's chain, reset and scan port budgets at 0.55 ns, the top's
crossings bounded by 1.000 ns and its reset pins still by 1.176 ns
(Ulithi-SVD block specification, section 13.1). Nothing in the layouts was
changed.

``flow/timing_classes.tcl`` writes every endpoint's slack with the shape of
its worst path, and the worst path from a register file into each endpoint
that one reaches. ``scripts/timing_classes.py`` sorts them by unit and path
class. The target ``report-classes-gated`` in ``flow/timing_classes.mk``
runs func, mbist and shift at SS and FF for both levels into
``build/timing_classes/gated/`` and then the classifier. The Makefile did
not include the fragment yet, so the target ran from a small makefile that
sets the flow fragments' folder names and includes it, four sessions at a
time. The twelve sessions took 4.5 minutes.

1 Agreement with sign-off
-------------------------

The method was first run with the 1.2 constraints, at 1.176 ns, and held to
the figures that sign-off recorded for 1.2. The following table compares
them for the main runs. Every mode and corner agrees to 0.01 ps, and the
endpoint counts are those of sign-off's own lists (4,829 in the slice and
16,311 at the top in func).

=====  =====  ======  ====================  ====================
Level  Mode   Corner  Setup, sign-off (ps)  Setup, this run (ps)
=====  =====  ======  ====================  ====================
slice  func   SS      126.517               126.52
slice  func   FF      248.498               248.50
slice  shift  SS      2,111.022             2,111.02
top    func   SS      49.440                49.44
top    func   FF      320.453               320.45
top    shift  FF      3,780.530             3,780.53
=====  =====  ======  ====================  ====================

Hold agrees in the same way, with 13.34 ps in the slice and 12.34 ps at the
top at FF and 33.26 and 30.80 ps at SS, in every mode.

The first slice session read no LEF and gave 126.69 ps against 126.52. The
port budgets count from the register nearest the mean clock arrival, and
sign-off's mean leaves out the clock pins of block cells, which it finds in
its database. Without LEF views no cell is a block, so the six register
files' clock pins entered the mean and another register became the
reference. Sign-off's report (in ns) and the session's (in ps) read:

    0.2036 ^ u_ctrl.g_entry[3].u_entry.q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    203.44 ^ u_ctrl.g_entry[3].u_entry.q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The script therefore reads the kit's and the slice's LEF views ahead of the
netlist. As sign-off does, it reads the sequential libraries from the
copies that sign-off patched and reads the parasitics again after the
constraints. The classifier refused the first full set of reports, because
pins without a hold check (the reset synchronizers and crossings) carried
an infinite hold slack where a dash now stands:

    timing_classes: .../ulithi_svd/func/SS/endpoints.tsv:3185: a value is not finite

2 Slack at 1.000 ns
-------------------

The following table gives the worst slack and the failing endpoints of each
run. Near counts the endpoints within 50 ps of that run's worst. Hold is
that of 1.2 in every run, and so is setup in shift, which runs on the 10 ns
test clock.

=====  =====  ======  ==========  =========  =======  ====  =========
Level  Mode   Corner  Setup (ps)  TNS (ps)   Failing  Near  Hold (ps)
=====  =====  ======  ==========  =========  =======  ====  =========
slice  func   SS      -45.50      -323.7     11       12    33.26
slice  func   FF      222.50      0          0        44    13.34
slice  mbist  SS      -45.50      -323.7     11       12    33.26
slice  mbist  FF      222.50      0          0        45    13.34
slice  shift  SS      2,111.02    0          0        47    33.26
slice  shift  FF      2,472.86    0          0        140   13.34
top    func   SS      -126.56     -16,135.2  350      100   30.80
top    func   FF      186.80      0          0        47    12.34
top    mbist  SS      -126.56     -16,130.5  349      100   30.80
top    mbist  FF      186.80      0          0        47    12.34
top    shift  SS      2,854.09    0          0        2     30.80
top    shift  FF      3,780.53    0          0        2     12.34
=====  =====  ======  ==========  =========  =======  ====  =========

The 176 ps taken from the period falls whole on paths between registers.
The slice's worst of these went from +130.50 to -45.50 ps and the top's
from +49.44 to -126.56 ps, on the same paths. The slice's port paths lose
only 26 ps, because their budgets shrink by 150 ps with the period, and the
slice's 1.2 worst path (``core_rst_n`` into the gate of ``u_merge.u_old_x2``)
keeps +100.5 ps.

3 Setup by class at SS
----------------------

An endpoint's class follows from the registers at both ends of its worst
path, since the combinational cells carry no hierarchy in the flat
netlists. Units without registers of their own (``fp_expunit``,
``rsqrt_seed``, ``fp_rsqrt_rom``, ``chase_ucode``, ``rot_quant``,
``csa_tree``, ``ecc_enc`` and ``ecc_dec``) are known by the registers that
they feed. A path that the exponent unit's or seed table's issue fields
(``u_chase.rom_xu``, ``u_chase.rom_seed``) launch into the chase engine
counts as that unit's. The memory read class holds the worst path from a
register file into each endpoint that one reaches, so its endpoints are
also counted under the class of their own worst path.

The following table gives the slice's classes in func. Depth counts the
cells after the startpoint, the cell delay includes the launching
register's clock to output, and the share is the cell delay's part of the
data path.

============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========
Class                         Ends   Failing  TNS (ps)  Worst (ps)  Near  Depth  Cell (ps)  Wire (ps)  Cell share
============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========
rotator and update            3,427  7        -157.9    -43.5       8     30     955.3      6.3        99%
SEC-DED                       184    4        -165.8    -45.5       4     18     943.7      12.6       99%
memory read                   384    0        0         698.1       0     1      266.3      3.8        99%
memory write                  840    0        0         432.4       0     5      316.3      76.8       80%
BIST collars and sequencers   77     0        0         468.7       0     9      468.1      2.5        99%
chain, stream and ports       267    0        0         106.2       0     7      244.0      19.4       93%
reset and scan_en into gates  22     0        0         100.5       0     4      147.1      13.5       92%
register file gate enables    12     0        0         583.0       0     2      160.7      13.5       92%
============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========

Two kinds of slice path fail. The final add with rounding (X2, from
``u_rot.u_carry_save`` into ``u_rot.u_result``) fails by up to 43.5 ps at
seven bits. The four SEC-DED syndrome flags of ``u_dec`` (the worst is
``u_dec.y_corrected_q``, from ``u_ctrl.op_d[17]`` through the entry select
and ``ecc_dec``) fail by up to 45.5 ps. In mbist the classes are the same,
except for the collars' BIST paths into the macros (memory write +365.0 ps)
and the gate enables (+554.8 ps).

The following table gives the top's classes in func.

==============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========
Class                           Ends   Failing  TNS (ps)  Worst (ps)  Near  Depth  Cell (ps)  Wire (ps)  Cell share
==============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========
FMA stage 1                     192    49       -1,381.4  -96.4       3     33     971.5      29.4       97%
FMA stage 2                     338    24       -1,459.3  -126.5      11    32     1,019.9    7.5        99%
FMA stage 3                     209    7        -788.5    -126.6      7     36     1,015.7    9.9        99%
FMA stage 4                     64     9        -233.0    -60.4       0     29     980.3      5.8        99%
exponent unit and table         898    82       -6,558.7  -121.2      63    37     1,025.0    27.8       97%
chase control and microcode     2,387  108      -3,712.7  -110.4      13    32     1,037.7    9.7        99%
register file                   1,534  0        0         223.0       0     19     634.9      38.1       94%
bd_ram and collar               656    0        0         3.3         0     25     893.8      47.2       95%
rotator and update (rot_quant)  168    22       -452.0    -44.3       0     28     942.1      26.1       97%
memory read                     64     0        0         706.2       0     1      279.2      0.8        100%
memory write                    142    0        0         14.4        0     21     800.0      33.2       96%
BIST collars and sequencers     342    0        0         363.1       0     12     510.1      20.2       96%
chain, stream and ports         8,240  20       -404.6    -50.5       0     28     956.6      36.5       96%
reset and scan_en into gates    51     28       -1,140.5  -87.8       3     24     891.1      34.4       96%
register file gate enables      2      1        -4.7      -4.7        0     20     766.6      34.8       96%
other                           922    0        0         224.6       0     18     694.9      14.7       98%
==============================  =====  =======  ========  ==========  ====  =====  =========  =========  ==========

The worst path of each failing class at the top starts and ends as the
following table lists.

==============================  ===============================  =============================================
Class                           Start                            End
==============================  ===============================  =============================================
FMA stage 1                     ``u_bd_ram.read_register[1]``    ``u_chase.u_fma.s1_invalid``
FMA stage 2                     ``u_chase.u_fma.s1_mant_b[15]``  ``u_chase.u_fma.s2_product_high[35]``
FMA stage 3                     ``u_chase.u_fma.s2_addend[2]``   ``u_chase.u_fma.s3_leading[1]``
FMA stage 4                     ``u_chase.u_fma.s3_leading[0]``  ``u_chase.u_fma.s4_result[12]``
exponent unit and table         ``u_chase.rom_xu[20]``           ``u_chase.mem_wdata[19]``
chase control and microcode     ``u_chase.block_hi[3]``          ``u_chase.k0[4]``
rotator and update (rot_quant)  ``u_chase.u_fma.s4_result[23]``  ``u_chase.cosine_hold[22]``
chain, stream and ports         ``u_chase.fifo_head[1]``         ``u_chain_src.head_data_q[34]``
reset and scan_en into gates    ``u_core_rst_pipe.head_q``       ENA of ``u_chase.u_regs.g_pairs[2].u_gate_x``
register file gate enables      ``u_bd_ram.held_address[0]``     ENA of ``u_bd_ram.u_sram.u_write_gate``
==============================  ===============================  =============================================

Wire delay is 1 to 5% of every failing path. Note that it counts only the
delay along the wires, while their capacitance shows in the driving cells'
delay. The FMA's stage 3 path, for example, runs through the three-operand
sum into the leading-zero count, 36 cells deep::

    0.0  418.9 ^ u_chase.u_fma.s2_addend[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    75.4  494.3 ^ u_chase.u_fma.s2_addend[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    12.6 1444.3 ^ _42324_/Y (OAI21x1_ASAP7_75t_SL)
              -126.6   slack (VIOLATED)

The reset path into the chase register file's gates leaves
``u_core_rst_pipe.head_q`` through three hold buffers (95 ps) and then a
chain of 15 repair buffers and two inverters in series (607 ps), before two
AO32 cells. The gate's clock also arrives 110 ps before the pipe
register's. The chase control path into ``u_chase.k0`` is a serial chain of
18 complex gates (AO331, OA331, AO32 and the like) behind the block search.
In mbist the top's classes are the same, except that BIST drives the
register file's enables (gate enables +216.0 ps), and 349 endpoints fail.

4 Hold by class at FF
---------------------

Hold does not depend on the period in these constraints, and every class
passes with the 1.2 figures. The following table gives the worst hold slack
of each class in func, with the endpoints within 50 ps of the level's
worst. Scan paths into the flops' SI pins set the worst in most classes.

============================  ==========  ==========  ========  ========
Class                         Slice (ps)  Slice near  Top (ps)  Top near
============================  ==========  ==========  ========  ========
FMA stages 1 to 4             .           .           14.4      497
exponent unit and table       .           .           13.5      542
chase control and microcode   .           .           12.3      2,354
register file                 .           .           17.8      775
bd_ram and collar             .           .           12.7      655
rotator and update            13.3        3,050       14.8      144
SEC-DED                       13.9        125         .         .
memory read                   142.3       0           146.4     0
memory write                  23.1        497         31.1      128
BIST collars and sequencers   14.0        83          14.5      342
chain, stream and ports       16.0        251         13.7      7,042
reset and scan_en into gates  58.4        2           .         .
register file gate enables    92.1        0           289.4     0
other                         .           .           14.0      837
============================  ==========  ==========  ========  ========

5 What recovers each class
--------------------------

The following table gives, for each failing class, the shortfall, the
failing endpoints that useful skew alone could recover and the SLVT content
of the worst path. A failing endpoint counts as skewable where a clock
delay equal to its shortfall leaves its own outputs' setup and its hold at
SS positive. The same test with the FF hold slack, taking the FF clock
delay as 0.6 of the SS delay (the kit's buffers give 0.53 to 0.57), lowers
the count to 4 for FMA stage 2, to 18 for the exponent unit and to 83 for
chase control, and changes no other. The SLVT gain is 17% of the delay in
the path's cells that are not SLVT yet, which is the mean SS ratio of
eleven kit cells at 20 ps slew and 2.88 fF (0.81 to 0.85). After is the
worst setup slack of the paths that leave the worst endpoint.

==============================  ==========  =======  ====  ==========  =============  ==============  ==========
Class                           Short (ps)  Failing  Skew  SLVT cells  Not SLVT (ps)  SLVT gain (ps)  After (ps)
==============================  ==========  =======  ====  ==========  =============  ==============  ==========
slice rotator and update        43.5        7        7     21 of 30    277.1          47              141.6
slice SEC-DED                   45.5        4        4     4 of 18     711.8          121             323.4
FMA stage 1                     96.4        49       27    30 of 33    122.4          21              774.2
FMA stage 2                     126.5       24       5     9 of 32     719.5          122             174.9
FMA stage 3                     126.6       7        0     23 of 36    384.4          65              -36.0
FMA stage 4                     60.4        9        0     3 of 29     840.2          143             11.7
exponent unit and table         121.2       82       21    34 of 37    71.2           12              615.9
chase control and microcode     110.4       108      95    2 of 32     924.0          157             5.8
rotator and update (rot_quant)  44.3        22       22    19 of 28    316.4          54              800.3
chain, stream and ports         50.5        20       20    13 of 28    488.2          83              460.2
reset and scan_en into gates    87.8        28       0     6 of 24     615.2          105             .
register file gate enables      4.7         1        0     7 of 20     484.7          82              .
==============================  ==========  =======  ====  ==========  =============  ==============  ==========

*Slice.* Useful skew alone recovers both failing classes. Every one of the
11 endpoints has at least 97.5 ps after it and 68.3 ps of hold at SS, more
than its shortfall, and all pass the FF test. SLVT gives 121 ps on the
SEC-DED path but only 47 ps on the rotator's final add, barely its 43.5 ps,
and no logic needs to move. The skew costs a few delay cells on two clock
branches (a BUFx2 is 0.073 um2). The slice's core is 54.000 x 120.960 um
(6,531.8 um2), so every 6.5 um2 of added cell area raises its starting
utilization of 53.34% by 0.1 point, and the delay cells stay far below
that. The slice's failing paths hold 456 cells (75.2 um2, 66 of them SLVT).
Sizing all of them up by one step, at the 0.015 um2 of AO21x1 to AO21x2,
would add about 6.6 um2, or 0.1 point.

*FMA.* Rebalancing between the existing stages cannot recover the FMA,
because every stage of its datapath is short and so are the paths that
leave it. The mantissas leave stage 1 into stage 2 at -126.5 ps, the
products leave stage 2 at -105.0 and -122.1 ps and the addend at -126.6
ps, the leading count leaves stage 3 at -60.4 ps and the result leaves
stage 4 at -97.3 ps. Only side registers (exponent window, flags, sign)
have slack to give. Stage 1's worst endpoints take the convergence test's
operand from ``u_bd_ram.read_register`` (``s1_invalid``, ``s1_field_sum``),
and the rest take operands that ``u_chase.return_index`` and
``u_chase.rom_fma`` select. Skew recovers 27 of its 49 (all of
``s1_mant_c``, ``s1_field_sum`` and ``s1_invalid``), but not ``s1_mant_a``
and ``s1_mant_b``, which feed stage 2. The datapath needs restructured
arithmetic, which re-synthesis against 1.000 ns can give without an RTL
change. Stage 2's partial products run as a ripple of FAx1 cells with a
BUFx2 behind each, where a compressor tree is shallower. Stage 3's
leading-zero count waits for the sum (``s3_magnitude`` itself has +13.4
ps), where a leading-zero anticipator beside the adder takes it off the
path. SLVT covers stage 4 (143 against 60.4 ps) and nearly stage 2 (122
against 126.5 ps), but stage 3 has only 65 ps left in cells that are not
SLVT.

*Exponent unit and table.* The operand select and PAIR scaling into
``u_chase.mem_wdata`` (62 endpoints), ``zero_flag`` and the seed table's
``table_m`` fail. Their worst path is already 34 of 37 SLVT cells, so SLVT
has 12 ps left, and the unit takes one cycle by the specification (section
3.4.2), so it cannot be split. The paths need restructuring, with the
operand select's decode and the exponent maximum side by side, and skew
recovers 18 to 21 of the 82.

*Chase control and microcode.* The block search into ``u_chase.k0`` is a
serial chain, as is the path from ``s4_result`` into the mask of the FMA
result's memory write (``u_chase.mem_wmask``, 64 endpoints, -82.0 ps),
whose 17 serial gates end in a buffer tree to the 64 mask bits. Both become
log-depth logic at re-synthesis. SLVT gives 157 ps on the block search,
where only 2 of 32 cells are SLVT, but the mask path is SLVT already. Skew
recovers 83 to 95 of the 108.

*Rotator and update, chain and stream.* The 22 endpoints of ``rot_quant``
(``cosine_hold``, ``beat``) and the 20 chain and stream endpoints are all
skewable, and SLVT gives more than their shortfall. The stream endpoints
behind ``s_axis_tvalid`` and ``m_axis_tready`` keep the 0.47 ns budget of
1.2, so their own share of the period falls from 0.67 to 0.50 ns. Sign-off
holds the clocks of port registers near the mean, so for them SLVT or
sizing is the choice.

*Reset and scan_en into gates.* The shortfall is in the buffering. A reset
tree in place of the buffer chain, with the hold buffers moved to the
branches that need them, recovers several hundred ps with fewer buffers,
so it costs no area. Skew does not apply, since the gate's clock also
clocks its registers.

*Register file gate enables.* ``bd_ram``'s write gate fails by 4.7 ps, in
func only. The 151.5 ps of run 30 came from the flow's own extraction of
the routed database. Sign-off's parasitics give 171.3 ps at 1.176 ns, so
the loss is exactly the 176 ps of the period. A lower tap would give the
gate a later clock, but at three levels the macro pins led the flops by
only 2.3 ps at FF, under the 5 ps bound. SLVT on the held-address compare
(82 ps) or sizing recovers it. ``bd_ram and collar`` (+3.3 ps) and the
memory write (+14.4 ps) start at the same held address and pass with
almost no margin.

*SLVT budget.* The 28% share allows 3,680 SLVT cells in the slice (1.2 has
124, 0.9%) and 12,430 at the top (1.2 has 3,921, 8.8%). Every cell on a
failing path in SLVT would bring the slice to 514 (3.9%) and the top, whose
failing paths hold 8,104 cells of 988.7 um2 (2,709 of them SLVT), to 9,316
(21.0%). SLVT cells have the footprint of their LVT versions, so they cost
no area. Their leakage at SS is about 6.3 times that of LVT (NAND2xp5,
FAx1 and MAJx2).

6 Not checked
-------------

The TT corner was not timed, and the top was not timed flat with its
slices' netlists. The slices' Liberty views were made with the 1.2
constraints. Sign-off's clock, pulse width, slew, capacitance and fanout
checks were not run, and no sign-off was run, so nothing here is signed
off. In shift no path from a register file is timed, because the collars
bypass the read data in scan test. The skew counts test one endpoint at a
time and leave out the clock tree's own limits. The SLVT gains take the
worst path alone and one ratio for every cell. A class that is known by its
registers can hide a second unit on the same path, as the convergence
test's operand in FMA stage 1 shows. The cell counts on failing paths are
those of func at SS. The runs table has no row for this run, and the
fragment's ``report-classes-fast`` target, which times the 1.3 layouts, is
not part of it.
