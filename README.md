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
status.

![Ulithi-SVD top, routed](doc/img/ulithi_svd.png)

The picture shows the routed top of run 22 (543.7 x 166.1 um): eight slices
in one row with 12 um channels between them, each with its six register
files in two columns (orange), and the top's `bd_ram` and logic in the
32 um strip along the south edge. Standard cells of every level are blue;
fill, taps and the supply grid are not drawn. One routed slice is in
`doc/img/svd_slice.png`.

## Targets

Targets against the measured results of run 22 (commit d7125e5). Runs are
recorded in `runs/` with their commits; run 17 is the sign-off before the
outline was resized, and `runs/22_release_signoff.rst` compares the two.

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

Both levels are signed off on the release layout. From a fresh clone with
an empty `build/`, `make signoff` ended with every step passing (run 22 at
commit d7125e5, 46.5 minutes): SIGNOFF PASS on the slice (29 checks passed)
and on the top (30 passed, with the slices taken from the slice's own run),
then every project check and the flat timing of both levels. The targets
table above comes from that run. `signoff/pending` is empty, no bench run fails,
and the GDS of both levels is the same byte for byte from one build to the
next (runs 21 and 22). Run 23 repeated `make signoff` from a fresh clone
at the tag `v1.0` and gave the same verdicts and figures.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It contains the frozen RTL and
both testbenches, the constraints of every mode, the synthesis, scan,
floorplan, power grid, placement, clock tree, routing and ECO scripts of
both levels, the sign-off configuration, the project's own checks, the
integration notes (`doc/integration.rst`) and the hand-off results in
`results/`. `make handoff` builds the views that chip integration takes
(GDS, LEF, Liberty at SS, TT and FF, netlists with scan, SPEF and the SDC of
each mode) into `build/handoff/` with a manifest of checksums; none of them
is committed. Run 22 signed it off at commit d7125e5; the tagged commit
changes only documents, run records and `results/` after it. The open
items are listed below.

### RTL freeze

The RTL is frozen from the commit that declares it ("Declare RTL freeze").
Since then one change was made, a simulation-only assertion in
`chain_src` that synthesis leaves out (commit 2750806, for the mutant
survivor of run 12 that rested on a measured beat spacing). The design
leaves this outline:

| Level | Outline | Instances |
| --- | --- | --- |
| `ulithi_svd` (die) | 543.672 x 166.050 um | 1 |
| `svd_slice` (hardened block) | 56.160 x 123.120 um | 8, all R0 |

A later change to `rtl/` needs a reason from a sign-off report, a review
finding or a failing test, named in its commit message.

## Closed and open

Closed: sign-off of both levels in every mode at SS, TT and FF from one
`make signoff` on a fresh clone, the slice outline at 53% of the placed
netlist, the top's memory read cycle within three cells, reproducible GDS,
the hand-off views (`make handoff`), flat timing, the scan shift and BIST
simulations, the project's own checks of the targets above, the reset
checks at the ports in every top bench run, and RTL freeze.

Open, each with its reason:

* The DRC deck checks windows that sign-off samples, not the whole die.
  Three draws at each level passed on the run 17 layout (runs 17 and 19),
  and the default draw on the release layout; which windows they took is
  not reported.
* Power (331.9 mW) and IR drop are estimates: the register files have a
  typical-only Liberty view, and the macro power is that view's plus the
  specification's figure. The top's drop rests on an assumed bump plan
  (`doc/integration.rst`, section 9), which the chip's plan must confirm.
* Seven mutants at the top and two in the slice survive; runs 12 and 20
  give the reason each cannot change an output. The one that rested on a
  measured beat spacing (`bank_port.v:60`) now rests on an RTL assertion at
  the chain head, which every top bench run checks; that the spacing is the
  same at every slice was measured, not asserted. Only sign-off's default
  draw of mutants was run.
* The scan simulation checks shifting, not capture; no test patterns were
  generated.
* The flat timing's annotation check was seen to fail on a bad input by
  hand only, since it needs the final netlists (`doc/checks.rst`).
* No top bench run reaches the APB-to-core handshake's `HS_CLEAR` state,
  and a synchronized APB reset that came one cycle late would pass the
  bench, which does not measure the synchronizer's delay (run 20).
* The hand-off folder holds a copy of the sign-off command's SDC
  procedures, which the SDC of every mode sources for its port budgets;
  an integrator without that command needs the copy.
* Top hold slack is 14 ps at FF and the slice's 13 ps, the least margin of
  any check.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | Block specification: function, units, arithmetic, cycle budgets, clocks, test, floorplan |
| `doc/interface.rst` | Ports, streams, APB registers, chain beats, meeting requests, resets, BIST |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/checks.rst` | The project's own checks of targets that sign-off does not measure |
| `runs/` | Table of runs (`runs.csv`) and a record of each run that decided something |
| `results/` | Hand-off results: scan shift and BIST simulations, flat timing (generated by `make results`) |
| `tools/README.rst` | Tool versions and which tool runs each step |

## Building and testing

The test command is `make test`. It runs both levels' benches through the
sign-off command.

`make signoff` is the whole sign-off. It builds both levels from RTL to
GDS and hand-off views (`gds-slice`, `views-slice`, `gds-top`,
`views-top`), proves the placed slice equal to the RTL (`equiv-slice`),
checks both floorplans (`check-floorplan`), runs the sign-off command on
the slice and then on the top, then the project's own checks (`make
checks`: scan shift through every chain, four-state reset, latency, memory
read cycle, SLVT share and BIST) and the flat timing of both levels in
every mode at SS and FF with extracted parasitics (`make flat-timing`).
Each step runs with its own log in `build/signoff/logs/`, a failed step
never stops the later ones, and the target fails if any step fails. It
ends with a summary that names the commit, both sign-off verdicts and each
check's result (`build/signoff/logs/summary.txt`). From an empty `build/`
it takes about 47 minutes on 4 layout threads and 8 sign-off jobs (run 22).

`make handoff` gathers the views for chip integration into
`build/handoff/` with a manifest (`doc/integration.rst`, section 1), and
`make results RESULTS_RUN=N` writes the hand-off results into `results/`.
`make place-slice` and `make place-top` take each level from RTL to
placement. Results go to `build/`, which may be a link to a cache folder; a
stage is redone when the content of its inputs changes, not their dates.

CI (`.ci/run`) runs the benches, the coverage and mutant checks, both
levels to placement with the slice's proof and the early sign-off checks,
both levels to GDS and views, and the project's checks on their bad inputs.
In a clean clone with an empty `HOME` it passed 16 of 16 steps in 1,098 s
(18.3 minutes, at commit 45a50df), inside the aim of 20 minutes, so both
levels stay in CI up to GDS. Part of that time a `make results` run shared
the machine.

The project needs these installed tools:

* `signoff`, the sign-off command, which judges both levels
  (`signoff/svd_slice.toml`, `signoff/ulithi_svd.toml`). Only its SIGNOFF
  PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and KLayout.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`. Only `tools/` names them.
* Python 3 with NumPy for the model (`model/`).
