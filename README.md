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

The picture shows the routed top (525.4 x 168.2 um): eight slices in one
row and the 32 um strip along the south edge. One routed slice is in
`doc/img/svd_slice.png`.

## Status

Neither level is signed off as a whole yet. The slice passes its whole
sign-off (SIGNOFF PASS, run 11, commit ebd7fdf). The top is routed, merged
with the eight slices and run through sign-off once (run of commit 0a98505
layout, report under `build/signoff/ulithi_svd`): it ends SIGNOFF FAIL on
the five items listed in `signoff/pending` (gate-level BIST runs from an
all-ones start, an unread `apb_penable`, unlisted crossings, static IR drop
and the missing record row). The RTL is not frozen.

Targets against measured results:

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 35 ps | slack >= 0 | slice +0.128 ns, top +0.078 ns | sign-off, runs 11 and top run |
| Hold at SS and FF, 8 ps | slack >= 0 | slice +0.013 ns, top +0.013 ns | sign-off |
| Chase step interval | <= 64 cycles | 42 (zero shift 38) | top bench, FIGURE step_cycles |
| Slice pass-through | <= 3 cycles | 2 | slice bench, FIGURE pass_cycles |
| Read to write-back | <= 9 cycles | 6 | `make checks-latency` |
| Memory read cycle | macro + wire + 3 gates | 1 gate | `make checks-readpath`, placed netlist |
| BIST, 49 macros | <= 20,000 cycles | 2,398 | top bench and `make checks-bist` |
| Scan chains | <= 400 flops | slice 8 x 246, top 24 chains | floorplan check, run 13 |
| SLVT share | <= 28% | slice 0.7%, top 6.7% | `make checks-vt`, placed |
| Slice start utilization | 53% | 52.2% (54.6% after scan swap) | floorplan check, run 04 |
| Channels | <= 12 um, no registers | 11.856 um | floorplan check, run 10 |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.23%, top 2.67% VDD / 4.07% VSS (miss) | sign-off |
| Coverage | 90% lines and branches | top 97.4% / 93.6%, slice passes | sign-off |
| Mutants | 85% all, 70% control | top 86.7% / 85%, slice 96.7% / 95% | sign-off, run 12 |
| Flat timing | met in every mode | placed estimate only: +0.108 ns setup, +0.001 ns hold at FF | `make flat-timing FLAT_STAGE=placed` |
| Cells | slice 50,000, top 38,000 planned | slice 10,979, top 28,238 synthesized | sign-off size |

Power and IR figures include the register files' typical-only Liberty
power and are estimates. Flat timing with extracted parasitics has not been
run on the final netlists.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | Block specification: function, units, arithmetic, cycle budgets, clocks, test, floorplan |
| `doc/interface.rst` | Ports, streams, APB registers, chain beats, meeting requests, resets, BIST |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/checks.rst` | The project's own checks of targets that sign-off does not measure |
| `runs/` | Table of runs (`runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |

## Building and testing

The test command is `make test`. It runs both levels' benches through the
sign-off command. `make place-slice` and `make place-top` take each level
from RTL to placement, `make views-slice` takes the slice to GDS and its
hand-off views, `make checks` runs the project's own checks, and
`make signoff` rebuilds everything and runs the whole sign-off at both
levels. Results go to `build/`, which may be a link to a cache folder.

The project needs these installed tools:

* `signoff`, the sign-off command, which judges both levels
  (`signoff/svd_slice.toml`, `signoff/ulithi_svd.toml`). Only its SIGNOFF
  PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and KLayout.
* The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`. Only `tools/` names them.
* Python 3 with NumPy for the model (`model/`).
