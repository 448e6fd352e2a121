# Ulithi-SVD

Ulithi-SVD is the bidiagonal QR stage of a dense-SVD accelerator, built for
ASAP7 at 850 MHz. It takes an upper bidiagonal matrix B (n up to 64) with
its factors U (up to 128 x 64) and V on a 64-bit AXI4-Stream, runs
implicit-shift QR sweeps on one FP32 FMA pipeline until every
superdiagonal entry has converged, and returns the singular values with the
updated U and V on a second stream. The rotations travel through eight
identical hardened rotation slices, each holding 16 rows of U and 8 of V in
six SEC-DED protected two-port SRAMs. The block has 49 SRAM macros, memory
BIST on all of them at speed, full scan and an APB3 port for settings and
status. Release 1.1 adds a level interrupt, `apb_irq`, with an enable and a
pending register, made as a functional ECO on the routed release 1.0 top.
Release 1.2 clocks each register file port only in the cycles that access
it, which takes the workload power from 331.9 to 120.7 mW with the same
outline and pins. Release 1.3 is the same engine at 1 GHz, a drop-in for
1.2 with the same outline, pins and cycle counts. Release 1.4 is the 1 GHz
engine made ready for metal-only ECOs: spare cells in both levels and a
`REVISION` register whose metal field a change of metal alone can set.
Release 1.4.1 is the first such ECO: on the routed 1.4 top, 24 spare cells
wired by metal up to M4 flag infinities and NaNs in B with
`STATUS.INVALID`, and `REVISION` reads metal revision 1. Release 1.5 fixes
two functional faults of every earlier release, a problem committed during
the one before that took its first beat with the old n, and a B with a zero
on the diagonal that never converged. It is the 1.4.1 RTL with both fixes,
laid out anew on the 1.4 floorplan with the 1.4 slice, and a drop-in for
1.4.

The releases are the following commits; each section below says which run
signed it off.

| Release | Commit | Tag | Signed off by | What it is |
| --- | --- | --- | --- | --- |
| 1.0 | 315283b | `v1.0` | run 22 (d7125e5) | The block at 850 MHz |
| 1.1 | d00484c | `v1.1` | run 28 (8c0583d) | `apb_irq`, an ECO on the 1.0 top |
| 1.2 | 4c460d5 | none | run 31 | Register file clock gating |
| 1.3 | 264cd1c | none | run 35 | The 1 GHz grade |
| 1.4 | 25f4963 | none | run 38 | Spare cells and `REVISION` |
| 1.4.1 | 8b4377e | none | run 41 | `STATUS.INVALID` by metal alone on the 1.4 top |
| 1.5 | 556b709 | none | run 43 | Both functional fixes, the top laid out anew |

![Ulithi-SVD top, routed](doc/img/ulithi_svd.png)

The picture shows the routed top of run 22 (543.7 x 166.1 um): eight slices
in one row with 12 um channels between them, each with its six register
files in two columns (orange), and the top's `bd_ram` and logic in the
32 um strip along the south edge. Standard cells of every level are blue;
fill, taps and the supply grid are not drawn. One routed slice is in
`doc/img/svd_slice.png`. The 1.1 top has the same floorplan;
`doc/img/ulithi_svd_irq_eco.png` shows the cells that its ECO added (red)
among the 1.0 cells around the APB logic, and the new pin (yellow).
`doc/img/ulithi_svd_gated.png` and `doc/img/svd_slice_gated.png` show the
routed 1.2 top and slice of run 30, and `doc/img/ulithi_svd_fast.png` and
`doc/img/svd_slice_fast.png` the 1.3 top and slice of run 33, on the same
floorplan. `doc/img/ulithi_svd_spare.png` and `doc/img/svd_slice_spare.png`
show the 1.4 top and slice of run 37, the layout that run 38 signed off,
with each level's spare clusters and, at the top, the revision tie pairs
marked (pink). `doc/img/ulithi_svd_metal.png` shows the 1.4.1 top of run
40 with the 24 spares that its fix used marked apart (yellow), and
`doc/img/ulithi_svd_fix.png` the 1.5 top of run 42, with its spare
clusters and revision pairs (pink).

## Targets

Release 1.0's targets against the measured results of run 22 (commit
d7125e5); release 1.1's own are in its section below. Runs are recorded in
`runs/` with their commits; run 17 is the sign-off before the outline was
resized, and `runs/22_release_signoff.rst` compares the two. Run 28
measured the same 1.0 figures again on the same 1.0 layout, coverage
aside, which the bench of run 24 raised to 98.0% of lines and 94.6% of
branches.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV | slack >= 0 | slice +0.139 ns, top +0.076 ns | sign-off |
| Hold at SS and FF | slack >= 0 | slice +0.013 ns, top +0.014 ns (both at FF) | sign-off |
| Flat timing, every mode | slack >= 0 | setup +0.076 ns (SS), hold +0.036 ns (SS), +0.013 ns (FF) | `make flat-timing`, `results/flat_timing.txt` |
| Chase step interval | <= 64 cycles | 42 (zero shift 38) | top bench, FIGURE step_cycles |
| Slice pass-through | <= 3 cycles | 2 | slice bench, `make checks-latency` |
| Read to write-back | <= 9 cycles | 6 | `make checks-latency` |
| Memory read cycle | macro + wire + 3 cells | slice 1 gate, top 1 gate + 1 hold buffer | `make checks-readpath` |
| BIST, 49 macros at once | <= 20,000 cycles | 2,398; 49 of 49 stuck and 48 of 48 mask faults reported over APB | `make checks-bist`, `results/bist.txt` |
| Scan chains | <= 400 flops | slice 8 x 242 to 246, top 24 chains of 151 to 322; all shift | `make checks-scan`, `results/scan_shift.txt` |
| SLVT share | <= 28% | slice 0.6%, top 8.5% of cells | `make checks-vt` |
| Slice start utilization | 53% | 53.32% of the 54.000 x 120.960 um core as placed, scan flops included | `scripts/check_floorplan.py` |
| Outline | slice <= 7,000 um2, top <= 91,000 um2 | 6,914.4 um2, 90,276.7 um2 | sign-off goals |
| Channels | <= 12 um, no registers | 7 channels of 12.000 um, no registers | `scripts/check_floorplan.py` |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.23%, top 1.15% VDD / 1.28% VSS | sign-off |
| Coverage | 90% lines and branches | slice 100% / 98.9%, top 97.7% / 94.2% | sign-off |
| Mutants | 85% all, 70% control | slice 96.7% / 95%, top 86.7% / 85% | sign-off |
| Cells | slice 50,000, top 38,000 planned | slice 10,979, top 27,541 synthesized | sign-off size |
| Power at the workload | estimate | slice 39.6 mW, top 331.9 mW with its eight slices | sign-off |

Power and IR figures take the register files' typical-only Liberty power
plus the specification's 1.5 mW (slice) or 1 mW (top) for each, so they
are estimates above the specification's own figures. The DRC deck ran on
the windows that sign-off draws (36 of 78 in the slice, 187 of 935 at the
top), not on the whole die.

## Status

Both levels of release 1.0 are signed off on the release layout. From a
fresh clone with an empty `build/`, `make signoff` ended with every step
passing (run 22 at commit d7125e5, 46.5 minutes): SIGNOFF PASS on the slice
(29 checks passed) and on the top (30 passed, with the slices taken from the
slice's own run), then every project check and the flat timing of both
levels. The targets table above comes from that run. Run 23 repeated
`make signoff` from a fresh clone at the tag `v1.0` and gave the same
verdicts and figures, and the GDS of both levels is the same byte for byte
from one build to the next (runs 21 to 23).

Release 1.1 is signed off too. From a fresh clone with an empty
`build/`, `make signoff` of commit 8c0583d ended with every step passing
(run 28, 89.0 minutes): SIGNOFF PASS on the slice (29 checks), the 1.0 top
(30) and the 1.1 top (31, `frozen` and the ECO's goals among them), then
the project's checks, the equivalence of the 1.1 netlist with its RTL and
the flat timing of both tops. The slice's and the 1.0 top's GDS came out
byte for byte as in release 1.0. `signoff/pending` is empty, and no bench
run fails.

Release 1.2 is signed off too. From a fresh clone with an empty `build/`,
`make signoff` of commit 4c460d5 ended with every step passing (run 31,
125.4 minutes): SIGNOFF PASS on the 1.0 slice (29 checks), the 1.0 top
(30), the 1.1 top (31), the 1.2 slice (31) and the 1.2 top (32), then
every project check and the flat timing of all three tops. The 1.0 and 1.1
GDS came out byte for byte as released, and the 1.2 GDS as in run 30.

Release 1.3 is signed off too. From a fresh clone with an empty `build/`,
`make signoff` of commit 264cd1c ended with every step passing (run 35,
122.6 minutes): SIGNOFF PASS on all seven configurations (the 1.0 slice
with 29 checks, the 1.0 top 30, the 1.1 top 31, the 1.2 slice 31, the 1.2
top 32, the 1.3 slice 31 and the 1.3 top 32), then every project check and
the flat timing of all four tops. The 1.0, 1.1 and 1.2 GDS came out byte
for byte as released, and the 1.3 GDS as in runs 33 and 34.
`signoff/pending` is empty.

Release 1.4 is signed off too. From a fresh clone with an empty `build/`,
`make signoff` of commit 25f4963 ended with every step passing (run 38,
68.1 minutes): the 1.0, 1.1, 1.2 and 1.3 GDS came out byte for byte as
released, both 1.4 netlists were proved equal to the 1.4 RTL, the
floorplan check passed both 1.4 levels, SIGNOFF PASS on the 1.4 slice (31
checks) and the 1.4 top (32), and every own check of 1.4, the
spare check included, and its flat timing passed. `signoff/pending` is
empty.

Release 1.4.1 is signed off too. From a fresh clone with an empty
`build/`, `make signoff` of commit 8b4377e ended with every step
passing (run 41, 85.9 minutes): the 1.0 to 1.4 GDS came out byte for byte
as released (1.4's slice 967d5447 and top 869addd5 added to the list), the
revision stage alone passed `frozen` with the base layers and every layer
from V3 and M4 up held, the 1.4.1 top was made from the 1.4 top's final
database with only its listed nets changed, both the 1.4 slice and the
1.4.1 top were proved equal to their RTL, SIGNOFF PASS on the 1.4 slice
(31 checks) and the 1.4.1 top (32, `frozen` with every layer from V4 up
held among them), and every own check of 1.4.1, the spare check against
the pin list included, and its flat timing passed. `signoff/pending` is
empty. The 1.4.1 top's GDS (913cd059, first eight hex digits of SHA-256)
equals the working build's of run 40, and `make handoff` in the same
clone wrote every release's views, 1.4.1's with its ECO record, with
nothing copied in. The whole sign-off of every release, `make signoff-all`, last ran
for 1.0 to 1.3 as run 35 at commit 264cd1c; it was not run with 1.4, 1.4.1
or 1.5.

Release 1.5 is signed off too. From a fresh clone with an empty `build/`,
`make signoff` of commit 556b709 ended with every step passing (run 43,
73 minutes): the 1.0 to 1.4 GDS came out byte for byte as released,
the 1.5 top was laid out from its synthesis with the 1.4 slice and proved
equal to the 1.5 RTL, the floorplan check passed, SIGNOFF PASS on the 1.4
slice (31 checks) and the 1.5 top (32, both new sign-off faults caught by
the bench), and every own check of 1.5, the spare check included, and its
flat timing passed. `signoff/pending` is empty. The 1.5 top's GDS
(2daee8f4) equals the working build's of run 42.

## Release 1.0

Release 1.0 is commit 315283b (tag `v1.0`). It contains the frozen RTL
and both testbenches, the constraints of every mode, the synthesis, scan,
floorplan, power grid, placement, clock tree, routing and ECO scripts of
both levels, the sign-off configuration, the project's own checks, the
integration notes (`doc/integration.rst`) and the hand-off results in
`results/`. `make handoff` builds the views that chip integration takes
(GDS, LEF, Liberty at SS, TT and FF, netlists with scan, SPEF and the SDC of
each mode) into `build/handoff/` with a manifest of checksums; none of them
is committed. Run 22 signed it off at commit d7125e5; the tagged commit
changes only documents, run records and `results/` after it.

Later commits keep what makes the 1.0 database: its RTL (held by the
lock), its constraints and its layout scripts are unchanged. Synthesis now
also writes its inner stages for the equivalence checker, which leaves both
levels' netlists byte for byte as they were, and the top bench gained two
checks that 1.0 lacked (run 24), with no RTL change.

## Release 1.1

Release 1.1 is commit d00484c (tag `v1.1`). Run 28 signed it off at
commit 8c0583d, and the tagged commit changes only documents, run records
and the CI script after it, none of which the build reads.

Release 1.1 adds the level interrupt `apb_irq` and the registers
`IRQ_ENABLE` (0x040) and `IRQ_PENDING` (0x044, write 1 to clear), with
five sources: a problem returned, the sweep limit reached, an uncorrectable
ECC error, a frame error and BIST finished (interface specification,
section 12; block specification, section 11). It is made as the
specification's rule on ECOs asks:

* The RTL, bench and constraint changes are one patch,
  `eco/ulithi_svd_irq.patch`, which make applies to a copy of the 1.0
  sources in `build/ulithi_svd_irq/src/` (`make irq-sources`). It also
  adds the interrupt's bench checks to six of the twelve top bench runs and
  `apb_irq` to the four-state reset check.
* The change is a script on the final 1.0 database (`flow/ulithi_svd_irq/`):
  the patched RTL is synthesized, `scripts/eco_cones.py` takes the new
  registers, the nine 1.0 registers that `eco/ulithi_svd_irq.registers`
  names and the new pin with their fan-in cones, and the layout tool builds
  them in beside the APB logic with every 1.0 cell locked, stitches the new
  scan flops into the APB chain and the nearest core chain, places the pin
  on the free M5 track between `apb_pslverr` and `apb_pready`, routes
  incrementally, repairs hold in each mode with 1.0 cells still locked,
  fills and writes the GDS without write times (`make gds-irq`).
* `signoff/ulithi_svd_irq.toml` includes the locked limits unchanged, names
  the patched netlist and design, freezes the outline, placement, clock
  tree and pins of the 1.0 DEF with every exception named, and holds the
  ECO's own targets as goals.
* `make equiv-irq` proves the ECO's netlist equal to the patched RTL, and
  `make checks-irq` and `make flat-timing-irq` run the project's own checks
  on the 1.1 top.

The 1.1 targets are the 1.0 targets, which the sign-off configuration
takes from the same locked limits, and the ECO's own, as the following
table gives against the measured results of run 28 (commit 8c0583d).

| Target | Limit | Measured, 1.1 top | Source |
| --- | --- | --- | --- |
| 1.0 cells moved | 0 | 0 (14 of 1.0's hold buffers resized in place) | sign-off frozen, goal |
| Cells added | <= 400 | 317 (38 registers, 197 gates, 1 pin buffer, 81 hold buffers); 50 dead 1.0 gates removed | sign-off frozen, goal |
| Nets routed again | <= 1,000 | 605 | sign-off frozen, goal |
| Outline, slices, macros, 1.0 pins | unchanged | unchanged | sign-off frozen |
| Setup at SS, every mode | slack >= 0 | +0.076 ns func and mbist, +3.238 ns shift | sign-off |
| Setup at FF, every mode | slack >= 0 | +0.336 ns func and mbist, +3.989 ns shift | sign-off |
| Hold at SS and FF, every mode | slack >= 0 | +0.036 ns (SS), +0.013 ns (FF) | sign-off |
| Flat timing, every mode | slack >= 0 | setup +0.076 ns (SS), hold +0.036 ns (SS), +0.013 ns (FF) | `make flat-timing-irq` |
| Equal to the patched RTL | proved | EQUIVALENT | `make equiv-irq` |
| `apb_irq` budget | 5.5 ns in func, mbist, shift | met in every mode | sign-off sdc, slack |
| Scan chains | <= 400 flops | 24 top chains of 179 to 332; all shift | `make checks-irq` |
| Four-state reset | no unknown control output | none, `apb_irq` included | `make checks-irq` |
| SLVT share | <= 28% | 8.4% of cells | `make checks-irq` |
| Static IR drop | 2.0% | 1.15% VDD / 1.28% VSS | sign-off |
| Coverage | 90% lines and branches | 98.05% / 94.68% | sign-off |
| Mutants | 85% all, 70% control | 86.7% / 85% | sign-off |
| Power at the workload | estimate | 331.9 mW | sign-off |

The slice, the outline, the 49 macros and every 1.0 cell's place are those
of 1.0. The 1.0 figures of the targets table above hold for the 1.1 top
except where this table gives its own.

## Release 1.2

Release 1.2 is commit 4c460d5, with no tag yet. Run 31 signed it off from
a fresh clone, and later commits change only documents, run records, the
hand-off's power in the typical views and the gating report, none of which
the sign-off reads.

Each register file's `rclk` and `wclk` ran in every cycle in 1.0 and 1.1
and took 27.4 of the slice's 39.6 mW, while the enables are high on about
6% of the cycles (run 29). Release 1.2 gates each port's clock with an
`ICGx8DC` cell enabled by the macro's own enable and tested by `scan_en`,
in both levels (block specification, section 12). The interface, modes,
cycle budgets and BIST are unchanged.

* The RTL change is one patch, `eco/ulithi_svd_gated.patch`, which make
  applies to a copy of the 1.1 sources in `build/gated/src/`
  (`make gated-sources`). The bench is the 1.1 bench.
* Both levels are synthesized and laid out again with the 1.0 scripts on
  the 1.0 floorplan (`flow/svd_slice_gated/`, `flow/ulithi_svd_gated/`):
  the slice on 1.0's outline, the top with every pin put back at its 1.1
  place. The clock tree scripts of 1.0 hang a gated port by its gate and
  take the tap level as a setting. With their defaults the 1.0 and 1.1
  GDS stay byte for byte as released (`make check-released`).
* `signoff/svd_slice_gated.toml` and `signoff/ulithi_svd_gated.toml`
  include the locked limits unchanged, hold the outline and every pin to
  the signed-off 1.0 slice and 1.1 top (`frozen`), set the power goals and
  plant one gate fault that the bench must catch.
* `make equiv-slice-gated` and `make equiv-top-gated` prove both 1.2
  netlists equal to the 1.2 RTL, and `make checks-gated` and
  `make flat-timing-gated` run the project's own checks on them.

The 1.2 targets are the 1.0 targets and the power goals, as the following
table gives against run 30 (commit 4c460d5, working build);
`runs/30_release_1_2_layout.rst` has the whole before-and-after table.

The figures are those of run 30, which run 31 repeated exactly.

| Target | Limit | Slice 1.2 | Top 1.2 | Source |
| --- | --- | --- | --- | --- |
| Power at the workload | slice <= 16 mW, top <= 140 mW | 13.79 mW (1.1: 39.64) | 120.67 mW (1.1: 331.89) | sign-off goals |
| Setup at SS, every mode | slack >= 0 | +0.127 ns (1.1: +0.139) | +0.049 ns (1.1: +0.076) | sign-off |
| Hold at SS and FF, every mode | slack >= 0 | +0.013 ns at FF | +0.012 ns at FF | sign-off |
| Outline and pins | as 1.0 and 1.1 | unchanged | unchanged, `apb_irq` at its 1.1 place | sign-off frozen |
| Slice start utilization | 53% | 53.34% of the 1.0 core | . | flow report |
| Static IR drop | slice 1.0%, top 2.0% | 0.10% / 0.10% | 0.40% / 0.45% | sign-off |
| Register file clock lead | >= 5 ps at SS and FF | 44 to 65 ps, 19 to 40 ps | 43.6 ps, 16.1 ps | clock tree stage |
| Gating checks, every mode | slack >= 0 | setup +728 ps, hold +93 ps | setup +152 ps, hold +283 ps | `make report-gating-gated`, sign-off |
| Memory read cycle | macro + wire + 3 cells | 1 cell | 1 cell | `make checks-gated` |
| Scan chains | <= 400 flops | 8 x 242 to 246 | 24 of 179 to 322 | `make checks-gated` |
| SLVT share | <= 28% | 0.9% | 8.8% | `make checks-gated` |
| BIST cycles | <= 20,000 | 2,564 (slice bench) | 2,398 | sign-off bench |
| Coverage | 90% lines and branches | 100% / 98.9% | 98.05% / 94.68% | sign-off |
| Mutants | 85% all, 70% control | 93.3% / 95% | 90% / 85% | sign-off |
| Equal to the 1.2 RTL | proved | EQUIVALENT | EQUIVALENT | `make equiv-*-gated` |
| Flat timing, every mode | slack >= 0 | . | setup +0.049 ns (SS), hold +0.031 ns (SS), +0.012 ns (FF) | `make flat-timing-gated` |

The top's power counts each slice at the slice bench's workload, whose
register file enables run at 5.8 to 6.7%. The top's bench cannot show the
enables inside the slices, so the top's figure rests on that duty (run
29).

### RTL freeze

The RTL is frozen from the commit that declares it ("Declare RTL freeze").
Since then one change was made, a simulation-only assertion in
`chain_src` that synthesis leaves out (commit 2750806, for the mutant
survivor of run 12 that rested on a measured beat spacing). The 1.0 RTL is
now in the lock, so `rtl/` changes no more, and release 1.1 changes the RTL
only through its patch. The design leaves this outline:

| Level | Outline | Instances |
| --- | --- | --- |
| `ulithi_svd` (die) | 543.672 x 166.050 um | 1 |
| `svd_slice` (hardened block) | 56.160 x 123.120 um | 8, all R0 |

## Release 1.3

Release 1.3 is commit 264cd1c, with no tag kept, signed off as a whole by
run 35 (`make signoff` from a fresh clone, every step passing). Its design
files are those of commit 71ebc4e, whose run 34 stopped on a full disk;
later commits add a unit bench, the 1.3 hand-off results, documents and
run records.

Release 1.3 is the 1.2 engine at a `core_clk` period of 1.000 ns (1 GHz)
at SS, 0.63 V and 100 C, a drop-in for 1.2 with nothing else eased (block
specification, section 13). It keeps the FMA's four stages, since a fifth
would make the shifted step 52 cycles, 52 ns at 1 GHz against 1.2's
49.4 ns, so every cycle count of 1.2 stays.

* The change is one patch, `eco/ulithi_svd_fast.patch`, which make applies
  to a copy of the 1.2 sources in `build/fast/src/` (`make fast-sources`).
  It changes constraints and comments only: the period, the slice's chain,
  reset and scan budgets at 0.55 ns, and the APB-core crossing bound at one
  period. The reset pins keep 1.2's bound. No RTL logic changes, since the
  layouts close every path that run 32 found failing on the 1.2 layouts.
  The bench is the locked bench with `+period_ns=1.000` on every run.
* Both levels are synthesized and laid out again with the 1.2 settings on
  the 1.0 floorplan (`flow/svd_slice_fast/`, `flow/ulithi_svd_fast/`). The
  slice's synthesis prices SLVT lower, which keeps its starting
  utilization in its band, and the top's clock tree hook keeps `bd_ram`'s
  read path from hold repair (run 33).
* `signoff/svd_slice_fast.toml` and `signoff/ulithi_svd_fast.toml` include
  the locked limits unchanged, hold outline and pins to the 1.0 slice and
  1.1 top, and set the 1.3 goals.
* `make equiv-slice-fast` and `make equiv-top-fast` prove both 1.3
  netlists equal to the 1.3 RTL, and `make checks-fast`,
  `make flat-timing-fast`, `make report-gating-fast` and
  `make report-classes-fast` run the project's own checks on them.

The 1.3 targets are the 1.0 targets and the goals of section 13.4 of the
block specification, as the following table gives against run 35 (commit
264cd1c, fresh clone); `runs/33_release_1_3_layout.rst` and
`runs/35_release_1_3_signed_off.rst` have the before-and-after tables
against 1.2, and `results/release_1.3/` the scan, BIST and flat timing
results (run 36, on run 35's layouts).

| Target | Limit | Slice 1.3 | Top 1.3 | Source |
| --- | --- | --- | --- | --- |
| Period at SS | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals, run 35 |
| Setup at SS, every mode | slack >= 0 | +0.065 ns (1.2: +0.127 at 1.176 ns) | +0.018 ns (1.2: +0.049) | sign-off, run 35 |
| Hold at SS and FF, every mode | slack >= 0 | +0.013 ns at FF | +0.013 ns at FF | sign-off, run 35 |
| Endpoints within 50 ps of the worst setup, SS | report | 118 (1.2: 40) | 125 (1.2: 101) | `make report-classes-fast`, run 35 (1.2: `make report-classes-gated` at 1.176 ns, run 33) |
| Step interval | <= 42 cycles | . | 42 | sign-off goals, run 35 |
| Workload problem time | <= 187,841 ns (87% of 1.2) | . | 183,597 ns (85.0%) | sign-off goals, run 35 |
| Power at the workload, 1 GHz | slice <= 16 mW, top <= 140 mW | 14.54 mW | 128.48 mW | sign-off goals, run 35 |
| Outline and pins | as 1.0 and 1.1 | unchanged | unchanged | sign-off frozen, run 35 |
| Slice start utilization | 53% +- 0.5 | 53.40% | . | floorplan check, run 35 |
| Memory read cycle | macro + wire + 3 cells | 1 cell | 1 cell | `make checks-fast`, run 35 |
| SLVT share | <= 28% | 0.4% | 9.1% | `make checks-fast`, run 35 |
| Scan chains | <= 400 flops, every chain shifts | pass | pass | `make checks-fast`, run 35 |
| BIST at 1.000 ns, 49 macros | each fault on its own macro | . | 2,360 cycles, pass | `make checks-fast`, run 35 |
| Equal to the 1.3 RTL | proved | EQUIVALENT | EQUIVALENT | `make equiv-*-fast`, run 35 |
| Flat timing, every mode | slack >= 0 | . | setup +0.022 ns, hold +0.013 ns at FF, hops +0.548 ns | `make flat-timing-fast`, run 35 |

The least margins of 1.3 are the top's setup at SS, on the `core_rst_n`
pin through the stream gate to `s_axis_tready` (17.6 ps, under the 1.176 ns
pin bound that 1.3 keeps) and between registers on the FMA result through
`rot_quant` into `cosine_hold` (22.4 ps), and hold at FF at both levels
(13 ps).

## Release 1.4

Release 1.4 is commit 25f4963, with no tag kept, signed off as a whole by
run 38 (`make signoff` from a fresh clone, every step passing); later
commits change only documents, run records, CI and `results/`.

Release 1.4 is the 1.3 engine at 1.000 ns made ready for metal-only ECOs
(block specification, section 14). Every port, clock, mode and cycle count
of 1.3 stays, and no target is eased.

* The change is one patch, `eco/ulithi_svd_spare.patch`, which make applies
  to a copy of the 1.3 sources in `build/spare/src/` (`make
  spare-sources`). It adds `REVISION` at 0x0FC to the APB register block
  (read-only, 0x0000_0014 in 1.4: bits 7:0 the all-layer revision 0x14,
  bits 11:8 the metal revision), the wrapper `metal_revision` with one
  kept tie-low cell for each metal bit and a tie-high cell beside it, and
  the bench file `ulithi_svd_revision_tests.svh`, which checks the read,
  the write error, the unmapped neighbours and the value through both
  resets. A sign-off fault that moves metal bit 0 to its tie-high cell in
  the RTL must fail the bench, and does.
* Both levels are synthesized and laid out again on the 1.0 floorplan
  (`flow/svd_slice_spare/`, `flow/ulithi_svd_spare/`). After global
  placement `flow/spares.tcl` adds spare clusters of 12 LVT cells (two
  NAND2, two NOR2, AND2, OR2, AO21, XOR2, two INV, BUF and a scan flop)
  and a tie cell each, inputs tied low and outputs open, on a lattice
  whose Manhattan circles tile the core, and places the four revision tie
  pairs firm and abutted. A last ECO stage on the routed top feeds the
  `s_axis_tready` stream gate from the reset pin ahead of the shift
  round's hold cell (run 37).
* `signoff/svd_slice_spare.toml` and `signoff/ulithi_svd_spare.toml`
  include the locked limits unchanged, hold outline and pins to the 1.0
  slice and 1.1 top, and set the goals of 1.3.
* `make equiv-slice-spare` and `make equiv-top-spare` prove both 1.4
  netlists equal to the 1.4 RTL. `make checks-spare` runs the own checks
  of 1.0 and the spare check (`scripts/check_spares.py`, with its six bad
  inputs), and `make flat-timing-spare` the flat timing.
* `make handoff` writes the 1.4 views with a spare map of each level
  (`scripts/spare_map.py`) into `build/handoff/release_1.4/`
  (`doc/integration.rst`, section 14).

The 1.4 targets against run 38 are given in the following table, with 1.3
(run 35) beside them; `runs/37_release_1_4_layout.rst` and
`runs/38_release_1_4_signed_off.rst` have the before-and-after tables.

| Target | Limit | Slice 1.4 | Top 1.4 | Source |
| --- | --- | --- | --- | --- |
| Period at SS | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals, run 38 |
| Setup at SS, every mode | slack >= 0 | +0.072 ns (1.3: +0.065) | +0.018 ns (1.3: +0.018) | sign-off, run 38 |
| Hold at SS and FF, every mode | slack >= 0 | +0.013 ns at FF | +0.013 ns at FF | sign-off, run 38 |
| Endpoints within 50 ps of the worst setup, SS | report | 142 (1.3: 118) | 104 (1.3: 125) | `make report-classes-spare`, run 37 layout |
| Step interval | <= 42 cycles | . | 42 | sign-off goals, run 38 |
| Workload problem time | <= 187,841 ns | . | 183,597 ns | sign-off goals, run 38 |
| Power at the workload, 1 GHz, spares in | slice <= 16 mW, top <= 140 mW | 14.48 mW | 128.25 mW | sign-off goals, run 38 |
| Outline and pins | as 1.0 and 1.1 | unchanged | unchanged | sign-off frozen, run 38 |
| Slice start utilization | 53% +- 0.5 | 53.40%, spares add 0.32% beside it | . | floorplan check, run 38 |
| Spares | 1 to 3% of the level's cells | 15 clusters, 195 cells, 1.45% | 49 clusters, 637 cells, 1.35% | spare check, run 38 |
| Farthest register from a complete cluster | slice 20 um, top 30 um | 15.99 um | 18.21 um | spare check, run 38 |
| Spare flops in a channel, on a chain or clock | none | none | none | spare check, run 38 |
| Revision bits beside their opposite tie | 4 pairs abutted | . | 4 | spare check, run 38 |
| Memory read cycle | macro + wire + 3 cells | 1 cell | 1 cell | `make checks-spare`, run 38 |
| SLVT share | <= 28% | 0.5% | 13.2% | `make checks-spare`, run 38 |
| Scan chains | <= 400 flops, every chain shifts | 8 of 242 to 246 flops | 88 of 179 to 322 flops, slices' included | `make checks-spare`, run 38 |
| BIST at 1.000 ns, 49 macros | each fault on its own macro | . | 2,360 cycles, pass | `make checks-spare`, run 38 |
| Equal to the 1.4 RTL | proved | EQUIVALENT | EQUIVALENT | `make equiv-*-spare`, run 38 |
| Flat timing, every mode | slack >= 0 | . | setup +0.018 ns, hold +0.013 ns at FF, hops +0.555 ns | `make flat-timing-spare`, run 38 |

The least margins of 1.4 are the top's setup at SS between registers,
18.1 ps from `u_chase.tag_dst` into the exponent table's `table_m`, then
33.8 ps on the FMA result through `rot_quant` into `cosine_hold`, and hold
at FF at both levels (13 ps). The reset pin's path to `s_axis_tready`,
1.3's least, has 77 ps after the reset tap stage. A spare in series costs
more than these paths have, so a metal fix there must rewire rather than
add a gate (block specification, section 14.8).

## Release 1.4.1

Release 1.4.1 is commit 8b4377e, with no tag kept, signed off as a whole
by run 41 (`make signoff` from a fresh clone, every step passing); later
commits change only documents, run records and CI.

Release 1.4.1 is the first metal-only ECO, made on the routed 1.4 top
(block specification, section 15). `STATUS.INVALID` (bit 10) is set when a
B beat that the core takes holds an exponent of all ones in d_i, or in e_i
for i < n-1, and is cleared by the next problem's first beat and by a core
reset; the results stay undefined, the problem runs and ends as in 1.4, and
the flag is no interrupt source. `REVISION` reads 0x0000_0114. Every other
register, port, mode and cycle count stays, and the 1.4 slice is used as
built.

* The RTL change is one patch, `eco/ulithi_svd_metal.patch`, on a copy of
  the 1.4 sources in `build/metal/src/` (`make metal-sources`): the flag in
  `axis_rx` and `core_regs` as the gates build it, `metal_revision` bit 0
  from its tie-high cell, and the bench file
  `ulithi_svd_invalid_tests.svh`, run at the end of `+test=special`.
  Sign-off faults that leave out the set term or put bit 0 back must fail
  the bench, and do.
* The layout change is a committed pin list, `flow/ulithi_svd_metal/eco.tsv`:
  24 spares of 8 clusters (NOR2 and NAND2 trees on the exponent bits beside
  `bd_data_q`, two buffers carrying the finite term 250 um along the row,
  the set gate, the flag register on the spare scan flop, and the read into
  bit 10), each pin with its net. Two scripted stages on a copy of the 1.4
  top's final database, which must carry the released GDS, apply it: the
  revision bit alone (`make check-revision-metal` judges its held layers),
  then the fix (`make eco-top-metal`). Each routes its changed nets in a
  copy where every other net is FIXED and fails unless only those nets
  changed, on its own layers. Fill, the final report and the GDS of the
  stock flow follow (`make gds-top-metal`). No cell is added, moved,
  resized or removed.
* `signoff/ulithi_svd_metal.toml` includes the locked limits unchanged,
  holds the base layers, pins, pin order, outline and every layer from V4
  up to the 1.4 top under `[frozen]`, and sets the goals of 1.4.
* `make equiv-top-metal` proves the layout's netlist equal to the 1.4.1 RTL
  through a synthesis of that RTL (`tools/README.rst`, section 4).
  `make checks-metal` runs the own checks, with the scan check and the
  spare check taking the pin list, and `make flat-timing-metal` the flat
  timing. `make eco-record-metal` writes the ECO record.
* `make handoff` writes the 1.4.1 top's views, its spare map and the ECO
  record into `build/handoff/release_1.4.1/` (`doc/integration.rst`,
  section 15).

The 1.4.1 targets against run 41 are given in the following table, with
the 1.4 top (run 38) beside them; `runs/40_release_1_4_1_eco.rst` and
`runs/41_release_1_4_1_signed_off.rst` have the before-and-after tables.

| Target | Limit | Top 1.4.1 | Top 1.4 | Source |
| --- | --- | --- | --- | --- |
| Period at SS | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals, run 41 |
| Setup at SS / FF, func and mbist | slack >= 0 | +0.018 / +0.238 ns | +0.018 / +0.239 ns | sign-off, run 41 |
| Setup at SS / FF, shift | slack >= 0 | +3.677 / +4.037 ns | +3.678 / +4.037 ns | sign-off, run 41 |
| Hold at SS / FF, every mode | slack >= 0 | +0.031 / +0.013 ns | +0.031 / +0.013 ns | sign-off, run 41 |
| Endpoints within 50 ps of the worst setup, SS | report | 104 | 104 | `make report-classes-metal`, run 40 |
| Step interval | <= 42 cycles | 42 | 42 | sign-off goals, run 41 |
| Workload problem time | <= 187,841 ns | 183,597 ns | 183,597 ns | sign-off goals, run 41 |
| Power at the workload, 1 GHz | <= 140 mW | 128.25 mW | 128.25 mW | sign-off goals, run 41 |
| Static IR drop VDD / VSS | 2.0% | 0.43% / 0.47% | 0.43% / 0.47% | sign-off, run 41 |
| Base layers, pins, outline, V4 and up | as 1.4 | unchanged | . | sign-off frozen, run 41 |
| Revision stage: base layers, V3 and up | as 1.4 | unchanged | . | `make check-revision-metal`, run 41 |
| Nets changed from 1.4 | report | 57, on M1 to M4 and V1 to V3 | . | ECO record, run 41 |
| Equal to the 1.4.1 RTL | proved | EQUIVALENT (two steps) | . | `make equiv-top-metal`, run 41 |
| Scan chains | <= 400 flops, every chain shifts | 88 of 179 to 323 flops | 88 of 179 to 322 | `make checks-metal`, run 41 |
| Spares used as listed, the rest tied and open | as the pin list | 24 used, 564 of 588 left | 588 unused | spare check, run 41 |
| Farthest register from a complete cluster | reported | 34.36 um (20 beyond 30 um) | 18.21 um | spare check, run 41 |
| Metal revision | 1 | 1 | 0 | spare check and bench, run 41 |
| SLVT share | <= 28% | 13.2% | 13.2% | `make checks-metal`, run 41 |
| BIST at 1.000 ns, 49 macros | each fault on its own macro | 2,360 cycles, pass | 2,360 cycles | `make checks-metal`, run 41 |
| Coverage, lines / branches | 90% | 98.66% / 95.4% | 98.06% / 94.7% | sign-off, run 41 |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | 86.7% / 85% | sign-off, run 41 |
| Flat timing, every mode | slack >= 0 | setup +0.018 ns, hold +0.013 ns at FF | same | `make flat-timing-metal`, run 41 |

The change costs the top no timing: the worst setup stays on
`u_chase.tag_dst` into `table_m` (17.9 ps, 18.1 in 1.4), the new flop has
311.6 ps of setup at SS, and its new scan link 21.3 ps of hold at FF
(run 40). Closed for 1.4.1: everything in the table, from one
`make signoff` on a fresh clone. Open for 1.4.1: the reach of the spares
left near the input stream (34.36 um), the sampled DRC windows, which need
not include the changed nets' windows, and the items below.

## Release 1.5

Release 1.5 is commit 556b709, with no tag kept, signed off as a whole by
run 43 (`make signoff` from a fresh clone, every step passing); later
commits change only documents, run records and `results/`.

Release 1.5 is the 1.4.1 RTL with two functional fixes (block
specification, section 16), laid out anew from synthesis with every 1.4
setting and the 1.4 slice as built. The outline, pins and abstract are
those of 1.1, `STATUS.INVALID` stays, and `REVISION` reads 0x0000_0015.
Releases 1.0 to 1.4.1 have both faults; the integration notes (section
16.1) give the workarounds for a chip that carries one of them.

* *First beat framed with the previous n.* A commit written during a
  problem reaches the current settings at the edge after `busy` falls, and
  `axis_rx`'s size registers an edge later, but `s_axis_tready` opened at
  that first edge. With exactly one of the two problems at n = 1 the core
  hung (`FRAME_ERR`, no output) or returned wrong results and left beats on
  the stream. `s_axis_tready` now rises only once `busy` has been low for a
  cycle; the other units that hold the size take it later or from the CFG
  beat.
* *No progress with a zero diagonal entry.* The zero shift was taken only
  when mu <= 2^-24 d_lo^2, so with d_lo = 0 the shifted step's first
  rotation was the identity and every sweep only flipped signs. The shift
  program now also takes the zero shift where LAPACK's xBDSQR does, from
  the Demmel-Kahan estimate of the bottom block's smallest singular value,
  which `chase_ctrl` runs in fixed-point logarithms beside the convergence
  test, one e_i per cycle, adding no cycle (block specification, section
  3.3.2). The bit-exact model (`model/smin_estimate.py`,
  `model/chase.py`) computes it in the same way.

How it is made:

* One patch, `eco/ulithi_svd_fix.patch`, on a copy of the 1.4.1 sources in
  `build/fix/src/` (`make fix-sources`): `axis_rx`, `chase_ctrl` with the
  generated `smin_tables.vh`, `REVISION`, and the bench file
  `ulithi_svd_fix_tests.svh`, run at the end of `+test=small` (back-to-back
  problems with the commit after the first beat, in the chase and in the
  unload, n = 1 before and after n > 1) and `+test=special` (eight B that
  need the estimate). Its cases are in `tests/cases_fix/`, written by
  `model/gen_cases.py --fix`, which first checks that every locked case of
  `tests/cases/` gives the same result with the estimate (all 21 do). The
  bench fails on the 1.4.1 RTL (23 errors in `small`, 40 in `special`), and
  two sign-off faults, each undoing one fix, must fail it.
* `flow/ulithi_svd_fix/` lays the top out with the 1.4 settings; the spare
  rules of 1.4 give 48 clusters of 624 cells (1.31%).
  `signoff/ulithi_svd_fix.toml` includes the locked limits unchanged, holds
  outline, pins and pin order to the 1.1 top, and sets the goals of 1.4.
* `make equiv-top-fix` proves the layout's netlist equal to the 1.5 RTL;
  `make checks-fix` runs the own checks with the spare check, and `make
  flat-timing-fix` the flat timing. `make handoff` writes the 1.5 top's
  views and spare map into `build/handoff/release_1.5/` (`doc/integration.rst`,
  section 16).
* The model's own checks: `model/smin_estimate.py --check 20000` (in CI)
  keeps every step of the estimate within 0.09 of the float64 recurrence in
  log2 (worst 0.081) and every differing decision within 0.2 of the
  threshold (worst 0.131), and rejects a skewed table.
  `model/zero_shift_study.py` (run 42): random 3 x 3 B with exponents
  within +-20 went from 10 of 20,000 stalled and 1,345 off by more than
  1e-4 relative to 0 and 0, and random 8 x 8 from 20 of 1,000 and 458 to 0
  and 16.

The 1.4.1 metal change is not rebuilt by this checkout: its pin list,
stage scripts, checks and sign-off configurations stay in
`flow/ulithi_svd_metal/`, `scripts/` and `signoff/`, and run at commit
8b4377e (`make signoff` there), which also writes the 1.4.1 hand-off. The
Makefile includes only `flow/ulithi_svd_metal/sources.mk`, whose 1.4.1
sources 1.5 starts from.

The 1.5 targets against run 43 are given in the following table, with the
1.4.1 top (run 41) beside them; `runs/42_release_1_5_layout.rst` and
`runs/43_release_1_5_signed_off.rst` have the before-and-after tables.

| Target | Limit | Top 1.5 | Top 1.4.1 | Source |
| --- | --- | --- | --- | --- |
| Period at SS | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals, run 43 |
| Setup at SS / FF, func and mbist | slack >= 0 | +0.055 / +0.237 ns | +0.018 / +0.238 ns | sign-off, run 43 |
| Setup at SS / FF, shift | slack >= 0 | +3.651 / +4.017 ns | +3.677 / +4.037 ns | sign-off, run 43 |
| Hold at SS / FF, every mode | slack >= 0 | +0.030 / +0.013 ns | +0.031 / +0.013 ns | sign-off, run 43 |
| Step interval | <= 42 cycles | 42 | 42 | sign-off goals, run 43 |
| Workload problem time | <= 187,841 ns | 183,597 ns | 183,597 ns | sign-off goals, run 43 |
| Power at the workload, 1 GHz | <= 140 mW | 128.42 mW | 128.25 mW | sign-off goals, run 43 |
| Static IR drop VDD / VSS | 2.0% | 0.43% / 0.47% | 0.43% / 0.47% | sign-off, run 43 |
| Outline, pins and pin order | as 1.1 | unchanged | unchanged | sign-off frozen, run 43 |
| Equal to the 1.5 RTL | proved | EQUIVALENT | . | `make equiv-top-fix`, run 43 |
| Spares | 1 to 3% of the top's cells | 48 clusters, 624 cells, 1.31% | 613 of 637 unused | spare check, run 43 |
| Farthest register from a complete cluster | 30 um | 18.28 um | 34.36 um | spare check, run 43 |
| Scan chains | <= 400 flops, every chain shifts | 88 of 179 to 330 flops | 88 of 179 to 323 | `make checks-fix`, run 43 |
| SLVT share | <= 28% | 13.6% | 13.2% | `make checks-fix`, run 43 |
| BIST at 1.000 ns, 49 macros | each fault on its own macro | 2,360 cycles, pass | 2,360 cycles | `make checks-fix`, run 43 |
| Coverage, lines / branches | 90% | 98.79% / 96.18% | 98.66% / 95.4% | sign-off, run 43 |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | 86.7% / 85% | sign-off, run 43 |
| Faults, both fixes undone | bench fails | caught (23 and 40 errors) | . | sign-off faults, run 43 |
| Flat timing, every mode | slack >= 0 | setup +0.055 ns, hold +0.013 ns at FF | setup +0.018 ns, hold +0.013 ns at FF | `make flat-timing-fix`, run 43 |

## Closed and open

Closed: release 1.5, with both functional faults of 1.0 to 1.4.1 fixed
at their causes and tested by the 1.5 bench (which fails on the 1.4.1 RTL
and on each fix undone), SIGNOFF PASS on the 1.4 slice and the 1.5 top,
the equivalence proof, every own check and the flat timing passing, and
the 1.0 to 1.4 GDS equal to their releases, from one `make signoff` on a
fresh clone (run 43, commit 556b709); release 1.4.1, with SIGNOFF PASS on the 1.4 slice and the 1.4.1
top, `frozen` passing on the held layers of both stages, both equivalence
proofs, every own check and the flat timing passing, and the 1.0 to 1.4 GDS
equal to their releases, from one `make signoff` on a fresh clone (run 41,
commit 8b4377e); the first metal-only ECO, whose revision stage showed
that a revision bit changes only M2 and V1 beside its pair; the hand-off
of 1.4.1 with its ECO record, which a fresh clone builds after
`make signoff` with nothing copied in; release 1.4, with SIGNOFF PASS on both 1.4 levels, every own
check (the spare check included), the flat timing and both equivalence
proofs passing, and the 1.0 to 1.3 GDS equal to their releases, from one
`make signoff` on a fresh clone (run 38, commit 25f4963); the spare map
and 1.4 views of the hand-off; release 1.3, with SIGNOFF PASS on all seven configurations and
every own check and flat timing passing from one `make signoff` on a fresh
clone (run 35, commit 264cd1c: period 1.000 ns, 42-cycle step, workload
problem 85.0% of 1.2's time, 14.54 and 128.48 mW), both 1.3 netlists
proved equal to the 1.3 RTL, the 1.3 hand-off views (`make handoff`) and
results, and the 1.0, 1.1 and 1.2 GDS equal to their releases in the same
run; the 1.2 power goals (slice 13.79 of 16 mW, top 120.67 of 140 mW)
with SIGNOFF PASS on both 1.2 levels and every own check in the working
build (run 30); sign-off of both levels of 1.0 and of the 1.1 top in every mode at
SS, TT and FF from one `make signoff` on a fresh clone, the slice outline at
53% of the placed netlist, the top's memory read cycle within three cells,
reproducible GDS, the hand-off views of both releases (`make handoff`),
flat timing, the scan shift and BIST simulations, the project's own checks
of the targets above, the reset checks at the ports in every top bench run,
RTL freeze, the 1.1 interrupt as an ECO with no 1.0 cell moved, the
handshake's `HS_CLEAR` state and the APB reset synchronizer's delay in the
bench (run 24), and the BIST pins' return after an APB reset, now given as
three `apb_clk` cycles in both specifications.

Open, each with its reason:

* The 1.5 estimate is an estimate: in 20,000 random blocks 41 decisions
  differ from the float64 test, all within 0.131 of log2 of the threshold,
  and the chase still leaves 16 of 1,000 random 8 x 8 B with exponents
  within +-20 off by more than 1e-4 relative (458 in 1.4.1), 4 of them with
  a singular value below the FP32 range and the rest with condition
  numbers from 2^23 to 2^91 (run 42). LAPACK's other safeguards (its own
  convergence test on the recurrence and its choice of chase direction)
  were not taken, since they would change the chase beyond the two fixes.
* The estimate's verdict (`smin_block_max` to `smin_zero`) was the least
  setup path of the second 1.5 layout, with 47.6 ps at SS; the released
  layout's least is 54.7 ps on the FMA (run 42).
* The first beat of a problem committed during the one before finds its
  size registers written in the same cycle, with no cycle to spare (design
  review, section 11).
* The 1.5 bench's "commit in the chase" case for the 40 x 1 problem starts
  the commit write in the chase but finishes it in the unload, since that
  chase (about 42 cycles) is shorter than an APB write (about 60); the
  8 x 5 problem's chase case does complete in the chase. On the 1.4.1 RTL
  the wide-range cases are stopped by the bench's bounded wait (100
  sweeps' worth) rather than by their limit of 1000, so that run reports a
  time-out, not `LIMIT` (run 42).
* The 1.5 bench's output check reports the first four wrong beats of a
  problem and then a count, in every run, so a failing run's log is
  shorter than in 1.4.1; passing runs are unchanged.
* The 1.4.1 top is not rebuilt by this checkout, so its GDS (913cd059) is
  not in `flow/released_gds.sha256`; it is checked at commit 8b4377e.
  The 1.5 GDS is added by the next release, as 1.5 could not add 1.4.1's.

* After 1.4.1, 20 registers near the input stream lie more than 30 um from
  a complete spare cluster (farthest 34.36 um, `u_axis_rx.in_data[16]`),
  since the fix used the four clusters there; the spare check reports the
  reach and no longer judges it (block specification, section 15.6).
* The DRC deck runs on windows that sign-off samples (187 of the top's
  935), which need not include those of the 1.4.1 change's nets; the
  router's own check found no violation there (design review, finding 55).
  The kit has no antenna rules, so the three 70 um legs of the finite term
  are not judged for antennas.
* The 1.4.1 scan chain through `resp_rdata_q[10]` is one flop longer (323)
  and now inverts; the shift simulation shows it, but no scan patterns
  were generated for it, as for every chain.
* The top's least setup margin is 17.9 ps between registers in 1.4.1
  (18.1 ps in 1.4, into the exponent table's `table_m`), and 104 endpoints
  lie within 50 ps of it. A spare in series costs 29 to 43 ps, so a metal
  fix on those paths must rewire rather than add a gate (block
  specification, section 14.8).
* The spares' distance limit serves registers. The chain hop buffers in
  the channels and the `m_axis_tdata` output buffers can lie more than
  30 um from a cluster (design review, finding 45).
* Synthesis's own estimate of the 1.4 and 1.4.1 tops reads the period
  missed by 60 ps (1.5: 59 ps) on the path from `test_mode` through the instantiated
  reset bypass cells. Run 39 showed that the tie cells cause it: the same
  RTL with the tie cells replaced by a constant is met with 6 ps. Why the
  estimate takes that path was not traced; the layout meets the period and
  sign-off judges it.
* `make signoff-all`, every release in full, was not run with 1.4, 1.4.1
  or 1.5; it last ran for 1.0 to 1.3 as run 35 at commit 264cd1c (122.6
  minutes).

* The 1.3 top's setup margin at SS is 17.6 ps (`core_rst_n` through the
  stream gate to `s_axis_tready`) and 22.4 ps between registers, the least
  of any release; 125 endpoints lie within 50 ps of the worst (1.2: 101).
* The top's mutant `bd_ram.v:47` (line 46 in 1.0; `mem_ren` stuck at 1 in the held
  write's hit) survives on the 1.0, 1.2 and 1.3 tops in run 35 (26 of 30
  caught, 86.7%); an earlier 1.2 sign-off had set it aside (90%). No top
  bench can catch it: the engine never reads and writes one word in one
  cycle, so the top never holds a write, and the top's bench is locked.
  The `bd_ram` write-order bench (`make test-units`) catches it at the
  macro's pins (917 errors on the mutated copy), but sign-off counts only
  the top's benches, so it stays a survivor there.
* `make signoff` took 85.9 minutes in run 41 (68.1 in run 38, 122.6 in run
  35, when it still signed off every release); `make signoff-all` runs
  three top sign-offs side by side, which used up to 45 of 47 GB (run 34),
  and the build folder holds some 30 GB.

* The DRC deck checks windows that sign-off samples, not the whole die.
  Three draws at each level passed on the run 17 layout (runs 17 and 19),
  and the default draw on each release layout; which windows they took is
  not reported.
* Power (331.9 mW) and IR drop are estimates: the register files have a
  typical-only Liberty view, and the macro power is that view's plus the
  specification's figure. The top's drop rests on an assumed bump plan
  (`doc/integration.rst`, section 9), which the chip's plan must confirm.
* Seven mutants at the top and two in the slice survive; runs 12 and 20
  give the reason each cannot change an output. The one that rested on a
  measured beat spacing (`bank_port.v:60`) rests on an RTL assertion at
  the chain head, which every top bench run checks; that the spacing is the
  same at every slice was measured, not asserted. Only sign-off's default
  draw of mutants is judged. A second draw on the 1.1 design (seed 2, run
  26) caught 25 of 30, under the 85% bar; its one mutant in the new logic
  was proved equivalent and all its survivors lie in 1.0 logic, so the 1.0
  bench has gaps that the default draw does not show.
* The scan simulation checks shifting, not capture; no test patterns were
  generated.
* The flat timing's annotation check was seen to fail on a bad input by
  hand only, since it needs the final netlists (`doc/checks.rst`).
* The bench reaches `HS_CLEAR` only with `core_clk` slowed to 16 ns,
  because at 1.176 ns the acknowledge has always fallen before the next
  access starts (run 24).
* The 1.1 interrupt can record a false event if `apb_rst_n` is released
  before the core reset has acted, so the interface specification asks for
  that order at power-up and after scan test and for software to clear
  `IRQ_PENDING` before enabling; a wrong order is not simulated. Events of
  DONE, LIMIT and FRAME_ERR can only be bracketed by `STATUS` reads at the
  ports, so their arrival bounds are checked for `BIST_DONE` alone.
* The hand-off folder holds a copy of the sign-off command's SDC
  procedures, which the SDC of every mode sources for its port budgets;
  an integrator without that command needs the copy.
* Top hold slack at FF is 14 ps in 1.0 and 13 ps in 1.1, and the slice's
  13 ps, the least margin of any check. The 1.1 ECO's shift hold repair
  resized 14 of 1.0's hold buffers in place, which the frozen placement
  allows but a metal-only change would not.
* The ECO's list of changed 1.0 registers (`eco/ulithi_svd_irq.registers`)
  is written from the RTL change, not derived. The proof of the 1.1
  netlist against the patched RTL would fail if it missed one, and it
  passed.
* Releases 1.2, 1.3, 1.4, 1.4.1 and 1.5 have no tag; each is named by its
  commit in the table at the top.
* Release 1.2 gates only the register file clocks. Run 29 found the other
  parts that a further fix could reach: the top's own registers not behind
  a gate (4.1 mW, 3,475 of them mostly holding) and the slice's (0.38 mW).
  Synthesis leaves the enables of kept registers as multiplexers, and the
  keep policy is what sign-off's register checks need, so these would need
  hand gating in eight signed-off modules, for about 3% of the 1.2 top.
  They were not taken.
* A mutant survives in the 1.2 and 1.3 slices' sign-off: the write gate's
  clock inverted, which moves the write half a cycle and cannot be seen at
  the ports without delays (runs 30 and 35). The slice bench is locked;
  the wrappers' write-edge bench (`make test-units`) catches it in the
  macro's array (2,674 errors on the mutated copy), but sign-off counts
  only the slice's bench, so it stays a survivor there.
* The 1.2 top's flops spread over 45 ps at SS once routed, so its flow
  bound is 50 ps against 1.0's 40; sign-off's port register window passed.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | Block specification: function, units, arithmetic, cycle budgets, clocks, test, floorplan, releases 1.1 to 1.5 |
| `doc/interface.rst` | Ports, streams, APB registers, chain beats, meeting requests, resets, BIST |
| `doc/design_review.rst` | Review findings with their fixes and covering runs, those of the 1.1 interrupt, the 1.2 clock gating, the 1.3 grade, the 1.4 spare cells, the 1.4.1 metal ECO and the 1.5 fixes included |
| `doc/checks.rst` | The project's own checks of targets that sign-off does not measure |
| `runs/` | Table of runs (`runs.csv`) and a record of each run that decided something |
| `results/` | Hand-off results: scan shift and BIST simulations, flat timing of 1.0 (generated by `make results`), of 1.3 in `release_1.3/` (`make results-fast`), of 1.4 in `release_1.4/` (`make results-spare`, run 38) and of 1.4.1 in `release_1.4.1/` (`make results-metal` at commit 8b4377e, run 41) and of 1.5 in `release_1.5/` (`make results-fix`, run 43); the sign-off power figures of the released 1.2, 1.3 and 1.4 levels that `make handoff` takes (`*_signoff.json`, written by `scripts/signoff_figures.py` from runs 35 and 38) |
| `eco/` | Release 1.1: the patch on the 1.0 sources and the list of 1.0 registers whose logic it changes; release 1.2: the patch on the 1.1 sources; release 1.3: the patch on the 1.2 sources; release 1.4: the patch on the 1.3 sources; release 1.4.1: the patch on the 1.4 sources (its pin list is `flow/ulithi_svd_metal/eco.tsv`); release 1.5: the patch on the 1.4.1 sources |
| `tests/cases_fix/` | The 1.5 bench's own cases, written by `model/gen_cases.py --fix` |
| `tests/unit/` | Unit benches of `bd_ram`'s write order and the macro wrappers' write edge, and their runner (`make test-units`) |
| `tools/README.rst` | Tool versions and which tool runs each step |

## Building and testing

The test command is `make test`. It runs the benches of both levels, of
the 1.1 top, of both levels of 1.2, 1.3 and 1.4 and of the 1.4.1 and 1.5
tops, on their patched sources,
through the sign-off command, and `make test-units`: two unit benches
(`tests/unit/`) on the 1.0 and 1.3 sources, one that watches `bd_ram`'s
macro pins for the held write of block specification section 3.7 and one
that checks that both macro wrappers write at the clock's rising edge, and
the same benches on three wrong copies of the 1.3 sources, which they must
reject (`doc/checks.rst`, section 6).

`make signoff` signs off the newest release, 1.5, in full and checks that
every earlier release that this checkout builds still builds as released.
It builds both levels of 1.0 from RTL to GDS and hand-off views
(`gds-slice`, `views-slice`, `gds-top`, `views-top`), the 1.1 top by its
ECO on the 1.0 top (`gds-irq`, `views-irq`), both levels of 1.2, 1.3 and
1.4 from synthesis, and compares the 1.0 to 1.4 GDS with the released
checksums in `flow/released_gds.sha256` (`check-released`). It then lays
the 1.5 top out from synthesis with the 1.4 slice (`gds-top-fix`,
`views-top-fix`), proves the 1.4 slice and the 1.5 top equal to their RTL,
checks the floorplans, runs the sign-off command on the 1.4 slice and then
the 1.5 top, and runs the project's own checks of 1.5 (`make checks-fix`:
scan shift through every chain, four-state reset, latency, memory read
cycle, SLVT share, BIST and the spare check) and the top's flat timing
with its eight slices in every mode at SS and FF with extracted parasitics
(`make flat-timing-fix`). Each step runs with its own log in
`build/signoff/logs/`, a failed step never stops the later ones, and the
target fails if any step fails. It ends with a summary that names the
commit, both verdicts and each check's result
(`build/signoff/logs/summary.txt`). From an empty `build/` it took
73 minutes on 4 layout threads and 8 sign-off jobs (run 43). The
1.4.1 top, a metal-only change of 1.4 that 1.5 does not build on, is made
and signed off by `make signoff` at commit 8b4377e (run 41, 85.9
minutes), whose Makefile still includes its stages.

`make signoff-all` is the whole sign-off of every release that this
checkout builds: all layouts and released GDS, all nine equivalence proofs
and five floorplan checks, the sign-off of all ten configurations (the 1.4
slice first, then three lanes side by side: 1.0 and 1.1; 1.2 then the 1.4
top; 1.3 then the 1.5 top), each slice before its top, and every top's own
checks and flat timing (`make checks`, `checks-irq`, `checks-gated`,
`checks-fast`, `checks-spare`, `checks-fix` and the matching
`flat-timing*`). It last ran for 1.0 to 1.3, before 1.4 was added, as run
35 at commit 264cd1c (122.6 minutes, three top sign-offs side by side at up
to 45 of 47 GB). With 1.4 and 1.5 it has not run.

`make handoff` gathers the views for chip integration into
`build/handoff/` with a manifest (`doc/integration.rst`, section 1), the 1.1
top's in `build/handoff/release_1.1/` (section 11), both 1.2 levels' in
`build/handoff/release_1.2/` (section 12), both 1.3 levels' in
`build/handoff/release_1.3/` (section 13), both 1.4 levels' with their
spare maps in `build/handoff/release_1.4/` (section 14) and the 1.5 top's
with its spare map in `build/handoff/release_1.5/` (section 16). The 1.4.1
hand-off, with its ECO record, is written at commit 8b4377e, and its
results are in `results/release_1.4.1/`. `make results RESULTS_RUN=N`
writes the hand-off results into `results/` (`make results-fast`, `make
results-spare` and `make results-fix` those of 1.3, 1.4 and 1.5 into
`results/release_1.3/`, `results/release_1.4/` and `results/release_1.5/`).
The typical views of the released 1.2, 1.3 and 1.4 levels take their
workload power from the committed figures of their release runs, and those
of the 1.4 slice and 1.5 top from this checkout's `make signoff`, so a
fresh clone needs nothing copied in.
`make place-slice` and `make place-top` take each level from RTL to
placement. Results go to `build/`, which may be a link to a cache folder; a
stage is redone when the content of its inputs changes, not their dates.

CI (`.ci/run`) checks that the 1.1, 1.2, 1.3, 1.4, 1.4.1 and 1.5 patches
apply, runs the benches of every release and the unit benches (`make
test`), regenerates the 1.5 cases and estimate tables from the model and
compares them with the committed ones, runs the estimate's check and its
skewed table,
the slice's coverage and mutant checks, both levels to placement with the
slice's proof and the early sign-off checks, and the project's checks on
their bad inputs. The top's coverage and mutants left CI, since every top
sign-off in `make signoff` judges them: with them a clean clone took 21.7
minutes at commit 995e0e8, beside a top sign-off. Without them, CI at
commit 264cd1c passed in 791 s (13.2 minutes), inside the aim of 20, and
`.ci/run` in a clean clone of commit 29044f4 with an empty `HOME`, the
`bd_ram` write-order bench included, passed 17 of 17 steps in 771 s (12.9
minutes) on an otherwise idle machine. With the 1.4 patch and benches,
`.ci/run` in a clean clone of commit 4faa0ca with an empty `HOME` passed
18 of 18 steps in 777 s (13.0 minutes; `make test` 273 s), inside the aim
of 20. With the 1.4.1 patch and bench, `.ci/run` in a clean clone of
commit 3d9506c with an empty `HOME` passed 19 of 19 steps in 984 s (16.4
minutes; `make test` 386 s), inside the aim of 20, while a top sign-off
and then the release run of run 41 ran beside it, so its time is an upper
bound.
Both levels' GDS and views are built by `make signoff` alone.

The project needs these installed tools:

* `signoff`, the sign-off command, which judges both levels, the 1.1
  top, both levels of 1.2, 1.3 and 1.4 and the 1.5 top
  (`signoff/ulithi_svd_fix.toml`; `signoff/svd_slice.toml`,
  `signoff/ulithi_svd.toml`, `signoff/ulithi_svd_irq.toml`,
  `signoff/svd_slice_gated.toml`, `signoff/ulithi_svd_gated.toml`,
  `signoff/svd_slice_fast.toml`, `signoff/ulithi_svd_fast.toml`,
  `signoff/svd_slice_spare.toml`, `signoff/ulithi_svd_spare.toml`; the
  1.4.1 configurations `signoff/ulithi_svd_metal*.toml` run at commit
  8b4377e). Only its SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and KLayout.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`. Only `tools/` names them.
* Python 3 with NumPy for the model (`model/`), and `patch`, which applies
  the 1.1, 1.2, 1.3, 1.4, 1.4.1 and 1.5 patches.
