# ------------------------------------------------------------------------------
# ulithi_svd.toml
# Ulithi-SVD top sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ulithi_svd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ulithi_svd/synth/ulithi_svd.v"
def   = "build/ulithi_svd/final/ulithi_svd.def"
gds   = "build/ulithi_svd/final/ulithi_svd.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/ulithi_svd_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ulithi_svd_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulithi_svd_shift.sdc"]

# Port budgets

[[timing.port]]
name      = ["bist_done", "bist_fail"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.5]

# Ports outside their own mode keep the budget of their interface, so no
# port is left unbudgeted in any mode.

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["apb_p*", "bist_done", "bist_fail"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["core_rst_n", "apb_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "svd_slice"
lef  = "build/svd_slice/views/svd_slice.lef"
gds  = "build/svd_slice/final/svd_slice.gds"
lib  = { slow = "build/svd_slice/views/svd_slice_slow.lib", fast = "build/svd_slice/views/svd_slice_fast.lib", typical = "build/svd_slice/views/svd_slice_typical.lib" }

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"
