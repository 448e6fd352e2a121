# ------------------------------------------------------------------------------
# svd_slice.toml
# Rotation slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/svd_slice.limits.toml"
design  = "designs/svd_slice.json"

[files]
synth = "build/svd_slice/synth/svd_slice.v"
def   = "build/svd_slice/final/svd_slice.def"
gds   = "build/svd_slice/final/svd_slice.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/svd_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/svd_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svd_slice_shift.sdc"]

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
