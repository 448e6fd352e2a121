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

The picture shows the routed top of run 17 (525.4 x 168.2 um), metal 2 to
7: eight slices in one row and the 32 um strip along the south edge. One routed slice is in
`doc/img/svd_slice.png`.

## Status

Both levels are signed off: `signoff run` ended SIGNOFF PASS on the slice
(28 checks passed) and on the top (29 passed, with the slices taken from the
slice's own run), run 17 at commit 00a326b, on layouts that `make` builds
from a clean checkout. `signoff/pending` is empty. The top's outline is
525.366 x 168.210 um and the slice's 54.000 x 125.280 um.

### RTL freeze

The RTL is frozen from the commit that declares it ("Declare RTL freeze"),
at the RTL of commit 21323ae, which run 17 signed off. The design leaves
this outline:

| Level | Outline | Instances |
| --- | --- | --- |
| `ulithi_svd` (die) | 525.366 x 168.210 um | 1 |
| `svd_slice` (hardened block) | 54.000 x 125.280 um | 8, all R0 |

A later change to `rtl/` needs a reason from a sign-off report, a review
finding or a failing test, named in its commit message.

Targets against measured results. Runs are recorded in `runs/` with their
commits: run 04 at 4212dc0, run 17 (sign-off of both levels) at 00a326b on
the RTL of 21323ae, run 18 (own checks and flat timing) at 6e4653d and run
19 (further DRC draws) at 052b94e. CI rows come from a run in a clean
clone.


| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV | slack >= 0 | slice +0.128 ns, top +0.060 ns | sign-off, run 17 |
| Hold at SS and FF | slack >= 0 | slice +0.013 ns, top +0.013 ns | sign-off, run 17 |
| Flat timing, every mode | slack >= 0 | setup +0.060 ns (SS), hold +0.033 ns (SS), +0.013 ns (FF) | `make flat-timing`, `results/flat_timing.txt`, run 18 |
| Chase step interval | <= 64 cycles | 42 (zero shift 38) | top bench, FIGURE step_cycles, run 17 |
| Slice pass-through | <= 3 cycles | 2 | slice bench and `make checks-latency`, runs 17 and 18 |
| Read to write-back | <= 9 cycles | 6 | `make checks-latency`, final netlist, run 18 |
| Memory read cycle | macro + wire + 3 gates | 1 gate (slice), 1 gate + 4 buffers (top) | `make checks-readpath`, final netlists, run 18 |
| BIST, 49 macros at once | <= 20,000 cycles | 2,398; 49 of 49 stuck and 48 of 48 mask faults reported over APB | `make checks-bist`, `results/bist.txt`, run 18 |
| Scan chains | <= 400 flops | slice 8 x 242 to 246, top 24 chains of 151 to 322; all shift | `make checks-scan`, `results/scan_shift.txt`, run 18 |
| SLVT share | <= 28% | slice 0.7%, top 4.1% of cells | `make checks-vt`, final netlists, run 18 |
| Slice start utilization | 53% (51 to 55% accepted) | 54.6% of the core with scan flops (52.2% before the scan swap, run 04) | `scripts/check_floorplan.py`, CI at commit b5feb3a |
| Channels | <= 12 um, no registers | 7 channels of 11.856 um, no registers | `scripts/check_floorplan.py`, CI at commit b5feb3a |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.23%, top 1.21% VDD / 1.34% VSS | sign-off, run 17 |
| Coverage | 90% lines and branches | slice 100% / 98.9%, top 97.2% / 93.6% | sign-off, run 17 |
| Mutants | 85% all, 70% control | slice 96.7% / 95%, top 86.7% / 85% | sign-off, run 17 |
| Cells | slice 50,000, top 38,000 planned | slice 10,979, top 27,541 synthesized | sign-off size, run 17 |

Power and IR figures take the register files' typical-only Liberty power
plus the specification's 1.5 mW (slice) or 1 mW (top) for each, so they
are estimates above the specification's own figures. The DRC deck ran on
the windows that sign-off draws (36 of 78 in the slice, 181 of 901 at the
top), not on the whole die; two further draws at each level also passed
(run 19).

### Closed and open

Closed: sign-off of both levels in every mode at SS and FF, GDS and hand-off
views built by `make` from a clean checkout, flat timing, the scan shift and
BIST simulations, the project's own checks of the targets above, and RTL
freeze. `signoff/pending` is empty and no bench run is failing.

Open, each with its reason:

* The DRC deck checks windows that sign-off samples, not the whole die.
  Three draws at each level passed (runs 17 and 19); which windows they
  took is not reported.
* Power (331.8 mW) and IR drop are estimates: the register files have a
  typical-only Liberty view, and the macro power is that view's plus the
  specification's figure. The top's drop rests on an assumed bump plan
  (`doc/integration.rst`, section 6), which the chip's plan must confirm.
* Seven mutants at the top and two in the slice survive; runs 12 and 17
  give the reason each cannot change an output, one of them resting on a
  measured beat spacing rather than a proof. Only sign-off's default draw
  of mutants was run.
* The scan simulation checks shifting, not capture; no test patterns were
  generated.
* The flat timing's annotation check was seen to fail on a bad input by
  hand only, since it needs the final netlists (`doc/checks.rst`).
* A changed slice writes a GDS with a new write time, so its own sign-off
  must run again before the top's.
* Top hold slack is 13 ps at FF, the least margin of any check.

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
sign-off command. `make place-slice` and `make place-top` take each level
from RTL to placement, `make views-slice` takes the slice to GDS and its
hand-off views, `make checks` runs the project's own checks, and
`make signoff` rebuilds everything and runs the whole sign-off at both
levels, and `make results` writes the hand-off results into `results/`.
Results go to `build/`, which may be a link to a cache folder; a stage is
redone when the content of its inputs changes, not their dates.

The project needs these installed tools:

* `signoff`, the sign-off command, which judges both levels
  (`signoff/svd_slice.toml`, `signoff/ulithi_svd.toml`). Only its SIGNOFF
  PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and KLayout.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`. Only `tools/` names them.
* Python 3 with NumPy for the model (`model/`).
