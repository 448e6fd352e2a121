# ------------------------------------------------------------------------------
# svd_slice_spare.toml
# Release 1.4 slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/svd_slice.limits.toml"
design  = "$spare/svd_slice.json"

# The patched sources and the layout of 1.4, beside the builds of the
# earlier releases. The copy's constraints are those of 1.3, with the period
# of 1.000 ns and the slice's port budgets for it.
[vars]
spare = "build/spare"

[files]
synth = "build/svd_slice_spare/synth/svd_slice.v"
def   = "build/svd_slice_spare/final/svd_slice.def"
gds   = "build/svd_slice_spare/final/svd_slice.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["$spare/src/constraints/svd_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["$spare/src/constraints/svd_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["$spare/src/constraints/svd_slice_shift.sdc"]

# Port budgets

[[timing.port]]
name      = ["chain_in_*", "core_rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["chain_out_*"]
modes     = ["func", "mbist"]
output_ns = [-0.035, 0.55]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

# Ports outside their own mode are held to the same budgets as the
# functional chain, so no port is left unbudgeted in any mode.

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["chain_in_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["chain_out_*"]
modes     = ["shift"]
output_ns = [-0.035, 0.55]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# Floorplan of 1.0

# Release 1.4 is laid out again from synthesis on the 1.0 floorplan, and the
# top places it from an abstract that must not change, so the outline and
# every pin's shape and order are held to the signed-off 1.0 slice
[frozen]
start  = "build/svd_slice/final/svd_slice.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 1.4 is release 1.3 with spare cells and keeps the 1.0 slice abstract, which the top's floorplan and routing were made for"

# Targets of release 1.4, those of 1.3 (block specification, sections 13
# and 14). Power at the workload at 1 GHz, with the spares in, keeps the 1.2
# target.
[[goal]]
figure = "period_ns"
max    = 1.0

[[goal]]
figure = "power_mw"
max    = 16

# Faults

# A register file port clocked by the other port's enable must fail the
# bench, which is the same as 1.0's at the 1.4 period
[[fault]]
name  = "read_gate_on_write_enable"
build = "sed -i 's/ENA  (ren)/ENA  (wen)/' build/spare/src/rtl/sram_2p_128x64.v"
fails = "bench"
