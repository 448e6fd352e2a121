# ------------------------------------------------------------------------------
# svd_slice_gated.toml
# Release 1.2 slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/svd_slice.limits.toml"
design  = "$gated/svd_slice.json"

# The patched sources and the layout of 1.2, beside the 1.0 build. The slice's
# constraints in the copy are those of 1.0, which its flow reads.
[vars]
gated = "build/gated"

[files]
synth = "build/svd_slice_gated/synth/svd_slice.v"
def   = "build/svd_slice_gated/final/svd_slice.def"
gds   = "build/svd_slice_gated/final/svd_slice.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["$gated/src/constraints/svd_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["$gated/src/constraints/svd_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["$gated/src/constraints/svd_slice_shift.sdc"]

# Port budgets

[[timing.port]]
name      = ["chain_in_*", "core_rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.70]

[[timing.port]]
name      = ["chain_out_*"]
modes     = ["func", "mbist"]
output_ns = [-0.035, 0.70]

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
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = ["chain_in_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 0.70]

[[timing.port]]
name      = ["chain_out_*"]
modes     = ["shift"]
output_ns = [-0.035, 0.70]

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

# Release 1.2 is laid out again from synthesis on the 1.0 floorplan, and the
# top places it from an abstract that must not change, so the outline and
# every pin's shape and order are held to the signed-off 1.0 slice
[frozen]
start  = "build/svd_slice/final/svd_slice.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 1.2 gates the register file clocks and keeps the 1.0 slice abstract, which the top's floorplan and routing were made for"

# Power target of release 1.2, from the block specification (section 12.3)
[[goal]]
figure = "power_mw"
max    = 16

# Faults

# A register file port clocked by the other port's enable must fail the
# bench, which is the same as 1.0's
[[fault]]
name  = "read_gate_on_write_enable"
build = "sed -i 's/ENA  (ren)/ENA  (wen)/' build/gated/src/rtl/sram_2p_128x64.v"
fails = "bench"
