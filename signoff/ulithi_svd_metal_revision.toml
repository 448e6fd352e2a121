# ------------------------------------------------------------------------------
# ulithi_svd_metal_revision.toml
# Release 1.4.1 revision stage, held layers only
# ------------------------------------------------------------------------------

# The first stage of the 1.4.1 change sets metal revision bit 0 alone. Its
# layout is judged with --only frozen, against the 1.4 top's final layout,
# to test the claim of the block specification, section 14.2: the bit
# moves by metal and vias up to M3, within reach of its tie pair. The full
# sign-off of 1.4.1 is signoff/ulithi_svd_metal.toml.
include = "signoff/ulithi_svd.limits.toml"
design  = "$metal/design.json"

[vars]
metal = "build/metal"
top   = "build/ulithi_svd_metal"
base  = "build/ulithi_svd_spare"

[files]
synth = "$top/results/asap7/ulithi_svd/base/7_2_revision.v"
def   = "$top/results/asap7/ulithi_svd/base/7_2_revision.def"

[[mode]]
name = "func"
sdc  = ["$metal/src/constraints/ulithi_svd_func.sdc"]

[frozen]
start  = "$base/final/ulithi_svd.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal revision bit moves by its pin stub alone, on M1 to M3 and the vias below V3"

# Macros, as in the full sign-off

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name   = "svd_slice"
lef    = "build/svd_slice_spare/views/svd_slice.lef"
gds    = "build/svd_slice_spare/final/svd_slice.gds"
lib    = { slow = "build/svd_slice_spare/views/svd_slice_slow.lib", fast = "build/svd_slice_spare/views/svd_slice_fast.lib", typical = "build/svd_slice_spare/views/svd_slice_typical.lib" }
