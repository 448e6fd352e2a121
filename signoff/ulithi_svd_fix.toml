# ------------------------------------------------------------------------------
# ulithi_svd_fix.toml
# Release 1.5 top sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ulithi_svd.limits.toml"
design  = "$fix/design.json"
patience = 4

# The 1.5 sources and layout, and the 1.4 slice, beside the builds of the
# earlier releases
[vars]
fix   = "build/fix"
top   = "build/ulithi_svd_fix"
slice = "build/svd_slice_spare"

[files]
synth = "$top/synth/ulithi_svd.v"
def   = "$top/final/ulithi_svd.def"
gds   = "$top/final/ulithi_svd.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["$fix/src/constraints/ulithi_svd_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["$fix/src/constraints/ulithi_svd_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["$fix/src/constraints/ulithi_svd_shift.sdc"]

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
name      = ["apb_p*", "apb_irq", "bist_done", "bist_fail"]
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

# Each slice counts with the power of the 1.4 slice's own sign-off run
[[macro]]
name   = "svd_slice"
lef    = "$slice/views/svd_slice.lef"
gds    = "$slice/final/svd_slice.gds"
lib    = { slow = "$slice/views/svd_slice_slow.lib", fast = "$slice/views/svd_slice_fast.lib", typical = "$slice/views/svd_slice_typical.lib" }
report = "build/signoff/svd_slice_spare/report.json"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# Crossings between core_clk and apb_clk, as the Ulithi-SVD block
# specification lists them (section 5.6, Clock-domain crossings). Each
# synchronizer is sync_2ff; the data beside them is held stable by the
# handshake while the far side takes it.

# Both reset pins are asynchronous. Outside scan test each reaches only its
# two-stage synchronizer in rst_sync; in scan test the pin drives the logic
# directly, and shift mode times it as an input of test_clk.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func", "mbist"]
reason = "each reset pin is synchronized by rst_sync to its own clock before it reaches any register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.req_q*"]
reason = "request level of the four-phase handshake from the APB side into u_cfg_cdc.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.ack_q*"]
reason = "acknowledge level of the four-phase handshake from the core side into u_cfg_cdc.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst_pipe.ctrl_q*"]
reason = "the control reset level into u_cfg_cdc.u_core_rst_sync, so that the APB side refuses core accesses while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_rst_sync.u_sync.u_stage2"]
reason = "the APB reset level into u_cfg_cdc.u_apb_rst_sync, so that the core side drops a request whose APB side is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done_q*"]
reason = "BIST done level into u_cfg_cdc.u_bist_done_sync for the bist_done pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.irq_toggle_q*"]
reason = "interrupt event toggles, one per source, each into its own sync_2ff in u_cfg_cdc (u_irq_*_sync); a toggle changes at most once per problem or BIST run, and once when an APB reset clears it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.sel_q*", "u_apb_regs.write_q*", "u_apb_regs.cmd_q*", "u_apb_regs.m_q*",
          "u_apb_regs.n_q*", "u_apb_regs.sweep_limit_q*", "u_apb_regs.tol_q*",
          "u_apb_regs.inject0_q*", "u_apb_regs.inject1_q*"]
reason = "access fields and settings stay still while a core access waits (APB holds the transfer until the acknowledge), and the core takes them only on the request synchronized by u_cfg_cdc.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.rdata_hold*", "u_cfg_cdc.err_hold*"]
reason = "response held in the core domain while the acknowledge is high, taken by the APB side on the acknowledge synchronized by u_cfg_cdc.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_q*"]
reason = "BIST result held while done is high, sampled by the APB side on the rising edge of done synchronized by u_cfg_cdc.u_bist_done_sync"

# Floorplan of 1.1
# Release 1.5 is laid out again from synthesis on the 1.0 floorplan, and
# integration keeps the 1.1 abstract, so the outline and every pin's shape
# and order are held to the signed-off 1.1 top
[frozen]
start  = "build/ulithi_svd_irq/final/ulithi_svd.def"
keep   = ["outline", "pins", "pin_order"]
reason = "release 1.5 is release 1.4.1 with two functional fixes, and keeps the 1.1 abstract, apb_irq included, for chip integration"

# Targets of release 1.5, those of 1.4 (block specification, sections 13
# and 14). The step keeps 42 cycles, and the workload problem must take at
# most 87% of its 1.2 time (183,597 cycles at 1.176 ns in run 31,
# 215,910 ns).
[[goal]]
figure = "period_ns"
max    = 1.0

[[goal]]
figure = "bench_max_step_cycles"
max    = 42

[[goal]]
figure = "workload_time_ns"
value  = "bench_cycles * period_ns"
max    = 187841

[[goal]]
figure = "power_mw"
max    = 140

# Faults

# bd_ram's write port clocked by its read enable must fail the bench, as in
# every release since 1.1
[[fault]]
name  = "write_gate_on_read_enable"
build = "sed -i 's/ENA  (wen)/ENA  (ren)/' build/fix/src/rtl/sram_2p_64x64.v"
fails = "bench"

# INVALID never set must fail the bench, as in 1.4.1
[[fault]]
name  = "invalid_never_set"
build = "sed -i 's/invalid_q <= 1.b1;/invalid_q <= invalid_q;/' build/fix/src/rtl/core_regs.v"
fails = "bench"

# Metal revision bit 0 on its tie-high cell, as in 1.4.1, must fail the
# bench, which expects REVISION to read 0x15 in release 1.5
[[fault]]
name  = "metal_revision_bit_set"
build = "sed -i -e '/u_metal0_lo (/,/);/ s/\\.L (metal\\[0\\])/.L ()/' -e '/u_metal0_hi (/,/);/ s/\\.H ()/.H (metal[0])/' build/fix/src/rtl/metal_revision.v"
fails = "bench"

# The stream opened at the edge after busy falls, as up to 1.4.1, must fail
# the bench, whose first beat of a problem committed during the one before
# is then framed with the old size
[[fault]]
name  = "stream_opens_with_old_size"
build = "sed -i 's/ & ~busy_last & ~bist_mode/ \\& ~bist_mode/' build/fix/src/rtl/axis_rx.v"
fails = "bench"

# The zero shift chosen by the Wilkinson test alone, as up to 1.4.1, must
# fail the bench, whose B with a zero on the diagonal then ends by the sweep
# limit
[[fault]]
name  = "zero_shift_without_estimate"
build = "sed -i 's/zero_flag <= xu_less_equal | smin_zero;/zero_flag <= xu_less_equal;/' build/fix/src/rtl/chase_ctrl.v"
fails = "bench"

# Power

# The supplies are fed from bumps on a 50 um grid for each rail, the VSS grid
# half a pitch from the VDD grid and the pattern centred on the die, each bump
# at three points along every M9 strap of its rail under its 16 um pad. The
# table below is generated by flow/ulithi_svd/bumps.py from the placed DEF,
# whose grid the final DEF keeps.

[power]
# VDD: 44 bumps, 372 points
sources.VDD = [
    ["M9", 15.284, 5.391], ["M9", 15.284, 8.025], ["M9", 15.284, 16.025], ["M9", 9.884, 5.391],
    ["M9", 9.884, 8.025], ["M9", 9.884, 16.025], ["M9", 63.884, 5.391], ["M9", 63.884, 8.025],
    ["M9", 63.884, 16.025], ["M9", 58.484, 5.391], ["M9", 58.484, 8.025], ["M9", 58.484, 16.025],
    ["M9", 53.084, 5.391], ["M9", 53.084, 8.025], ["M9", 53.084, 16.025], ["M9", 112.484, 5.391],
    ["M9", 112.484, 8.025], ["M9", 112.484, 16.025], ["M9", 107.084, 5.391], ["M9", 107.084, 8.025],
    ["M9", 107.084, 16.025], ["M9", 101.684, 5.391], ["M9", 101.684, 8.025], ["M9", 101.684, 16.025],
    ["M9", 166.484, 5.391], ["M9", 166.484, 8.025], ["M9", 166.484, 16.025], ["M9", 161.084, 5.391],
    ["M9", 161.084, 8.025], ["M9", 161.084, 16.025], ["M9", 155.684, 5.391], ["M9", 155.684, 8.025],
    ["M9", 155.684, 16.025], ["M9", 215.084, 5.391], ["M9", 215.084, 8.025], ["M9", 215.084, 16.025],
    ["M9", 209.684, 5.391], ["M9", 209.684, 8.025], ["M9", 209.684, 16.025], ["M9", 204.284, 5.391],
    ["M9", 204.284, 8.025], ["M9", 204.284, 16.025], ["M9", 263.684, 5.391], ["M9", 263.684, 8.025],
    ["M9", 263.684, 16.025], ["M9", 258.284, 5.391], ["M9", 258.284, 8.025], ["M9", 258.284, 16.025],
    ["M9", 252.884, 5.391], ["M9", 252.884, 8.025], ["M9", 252.884, 16.025], ["M9", 312.284, 5.391],
    ["M9", 312.284, 8.025], ["M9", 312.284, 16.025], ["M9", 306.884, 5.391], ["M9", 306.884, 8.025],
    ["M9", 306.884, 16.025], ["M9", 301.484, 5.391], ["M9", 301.484, 8.025], ["M9", 301.484, 16.025],
    ["M9", 366.284, 5.391], ["M9", 366.284, 8.025], ["M9", 366.284, 16.025], ["M9", 360.884, 5.391],
    ["M9", 360.884, 8.025], ["M9", 360.884, 16.025], ["M9", 355.484, 5.391], ["M9", 355.484, 8.025],
    ["M9", 355.484, 16.025], ["M9", 414.884, 5.391], ["M9", 414.884, 8.025], ["M9", 414.884, 16.025],
    ["M9", 409.484, 5.391], ["M9", 409.484, 8.025], ["M9", 409.484, 16.025], ["M9", 404.084, 5.391],
    ["M9", 404.084, 8.025], ["M9", 404.084, 16.025], ["M9", 463.484, 5.391], ["M9", 463.484, 8.025],
    ["M9", 463.484, 16.025], ["M9", 458.084, 5.391], ["M9", 458.084, 8.025], ["M9", 458.084, 16.025],
    ["M9", 452.684, 5.391], ["M9", 452.684, 8.025], ["M9", 452.684, 16.025], ["M9", 512.084, 5.391],
    ["M9", 512.084, 8.025], ["M9", 512.084, 16.025], ["M9", 506.684, 5.391], ["M9", 506.684, 8.025],
    ["M9", 506.684, 16.025], ["M9", 15.284, 50.025], ["M9", 15.284, 58.025], ["M9", 15.284, 66.025],
    ["M9", 9.884, 50.025], ["M9", 9.884, 58.025], ["M9", 9.884, 66.025], ["M9", 63.884, 50.025],
    ["M9", 63.884, 58.025], ["M9", 63.884, 66.025], ["M9", 58.484, 50.025], ["M9", 58.484, 58.025],
    ["M9", 58.484, 66.025], ["M9", 53.084, 50.025], ["M9", 53.084, 58.025], ["M9", 53.084, 66.025],
    ["M9", 112.484, 50.025], ["M9", 112.484, 58.025], ["M9", 112.484, 66.025], ["M9", 107.084, 50.025],
    ["M9", 107.084, 58.025], ["M9", 107.084, 66.025], ["M9", 101.684, 50.025], ["M9", 101.684, 58.025],
    ["M9", 101.684, 66.025], ["M9", 166.484, 50.025], ["M9", 166.484, 58.025], ["M9", 166.484, 66.025],
    ["M9", 161.084, 50.025], ["M9", 161.084, 58.025], ["M9", 161.084, 66.025], ["M9", 155.684, 50.025],
    ["M9", 155.684, 58.025], ["M9", 155.684, 66.025], ["M9", 215.084, 50.025], ["M9", 215.084, 58.025],
    ["M9", 215.084, 66.025], ["M9", 209.684, 50.025], ["M9", 209.684, 58.025], ["M9", 209.684, 66.025],
    ["M9", 204.284, 50.025], ["M9", 204.284, 58.025], ["M9", 204.284, 66.025], ["M9", 263.684, 50.025],
    ["M9", 263.684, 58.025], ["M9", 263.684, 66.025], ["M9", 258.284, 50.025], ["M9", 258.284, 58.025],
    ["M9", 258.284, 66.025], ["M9", 252.884, 50.025], ["M9", 252.884, 58.025], ["M9", 252.884, 66.025],
    ["M9", 312.284, 50.025], ["M9", 312.284, 58.025], ["M9", 312.284, 66.025], ["M9", 306.884, 50.025],
    ["M9", 306.884, 58.025], ["M9", 306.884, 66.025], ["M9", 301.484, 50.025], ["M9", 301.484, 58.025],
    ["M9", 301.484, 66.025], ["M9", 366.284, 50.025], ["M9", 366.284, 58.025], ["M9", 366.284, 66.025],
    ["M9", 360.884, 50.025], ["M9", 360.884, 58.025], ["M9", 360.884, 66.025], ["M9", 355.484, 50.025],
    ["M9", 355.484, 58.025], ["M9", 355.484, 66.025], ["M9", 414.884, 50.025], ["M9", 414.884, 58.025],
    ["M9", 414.884, 66.025], ["M9", 409.484, 50.025], ["M9", 409.484, 58.025], ["M9", 409.484, 66.025],
    ["M9", 404.084, 50.025], ["M9", 404.084, 58.025], ["M9", 404.084, 66.025], ["M9", 463.484, 50.025],
    ["M9", 463.484, 58.025], ["M9", 463.484, 66.025], ["M9", 458.084, 50.025], ["M9", 458.084, 58.025],
    ["M9", 458.084, 66.025], ["M9", 452.684, 50.025], ["M9", 452.684, 58.025], ["M9", 452.684, 66.025],
    ["M9", 512.084, 50.025], ["M9", 512.084, 58.025], ["M9", 512.084, 66.025], ["M9", 506.684, 50.025],
    ["M9", 506.684, 58.025], ["M9", 506.684, 66.025], ["M9", 15.284, 100.025], ["M9", 15.284, 108.025],
    ["M9", 15.284, 116.025], ["M9", 9.884, 100.025], ["M9", 9.884, 108.025], ["M9", 9.884, 116.025],
    ["M9", 63.884, 100.025], ["M9", 63.884, 108.025], ["M9", 63.884, 116.025], ["M9", 58.484, 100.025],
    ["M9", 58.484, 108.025], ["M9", 58.484, 116.025], ["M9", 53.084, 100.025], ["M9", 53.084, 108.025],
    ["M9", 53.084, 116.025], ["M9", 112.484, 100.025], ["M9", 112.484, 108.025], ["M9", 112.484, 116.025],
    ["M9", 107.084, 100.025], ["M9", 107.084, 108.025], ["M9", 107.084, 116.025], ["M9", 101.684, 100.025],
    ["M9", 101.684, 108.025], ["M9", 101.684, 116.025], ["M9", 166.484, 100.025], ["M9", 166.484, 108.025],
    ["M9", 166.484, 116.025], ["M9", 161.084, 100.025], ["M9", 161.084, 108.025], ["M9", 161.084, 116.025],
    ["M9", 155.684, 100.025], ["M9", 155.684, 108.025], ["M9", 155.684, 116.025], ["M9", 215.084, 100.025],
    ["M9", 215.084, 108.025], ["M9", 215.084, 116.025], ["M9", 209.684, 100.025], ["M9", 209.684, 108.025],
    ["M9", 209.684, 116.025], ["M9", 204.284, 100.025], ["M9", 204.284, 108.025], ["M9", 204.284, 116.025],
    ["M9", 263.684, 100.025], ["M9", 263.684, 108.025], ["M9", 263.684, 116.025], ["M9", 258.284, 100.025],
    ["M9", 258.284, 108.025], ["M9", 258.284, 116.025], ["M9", 252.884, 100.025], ["M9", 252.884, 108.025],
    ["M9", 252.884, 116.025], ["M9", 312.284, 100.025], ["M9", 312.284, 108.025], ["M9", 312.284, 116.025],
    ["M9", 306.884, 100.025], ["M9", 306.884, 108.025], ["M9", 306.884, 116.025], ["M9", 301.484, 100.025],
    ["M9", 301.484, 108.025], ["M9", 301.484, 116.025], ["M9", 366.284, 100.025], ["M9", 366.284, 108.025],
    ["M9", 366.284, 116.025], ["M9", 360.884, 100.025], ["M9", 360.884, 108.025], ["M9", 360.884, 116.025],
    ["M9", 355.484, 100.025], ["M9", 355.484, 108.025], ["M9", 355.484, 116.025], ["M9", 414.884, 100.025],
    ["M9", 414.884, 108.025], ["M9", 414.884, 116.025], ["M9", 409.484, 100.025], ["M9", 409.484, 108.025],
    ["M9", 409.484, 116.025], ["M9", 404.084, 100.025], ["M9", 404.084, 108.025], ["M9", 404.084, 116.025],
    ["M9", 463.484, 100.025], ["M9", 463.484, 108.025], ["M9", 463.484, 116.025], ["M9", 458.084, 100.025],
    ["M9", 458.084, 108.025], ["M9", 458.084, 116.025], ["M9", 452.684, 100.025], ["M9", 452.684, 108.025],
    ["M9", 452.684, 116.025], ["M9", 512.084, 100.025], ["M9", 512.084, 108.025], ["M9", 512.084, 116.025],
    ["M9", 506.684, 100.025], ["M9", 506.684, 108.025], ["M9", 506.684, 116.025], ["M9", 15.284, 150.025],
    ["M9", 15.284, 158.025], ["M9", 15.284, 160.659], ["M9", 9.884, 150.025], ["M9", 9.884, 158.025],
    ["M9", 9.884, 160.659], ["M9", 63.884, 150.025], ["M9", 63.884, 158.025], ["M9", 63.884, 160.659],
    ["M9", 58.484, 150.025], ["M9", 58.484, 158.025], ["M9", 58.484, 160.659], ["M9", 53.084, 150.025],
    ["M9", 53.084, 158.025], ["M9", 53.084, 160.659], ["M9", 112.484, 150.025], ["M9", 112.484, 158.025],
    ["M9", 112.484, 160.659], ["M9", 107.084, 150.025], ["M9", 107.084, 158.025], ["M9", 107.084, 160.659],
    ["M9", 101.684, 150.025], ["M9", 101.684, 158.025], ["M9", 101.684, 160.659], ["M9", 166.484, 150.025],
    ["M9", 166.484, 158.025], ["M9", 166.484, 160.659], ["M9", 161.084, 150.025], ["M9", 161.084, 158.025],
    ["M9", 161.084, 160.659], ["M9", 155.684, 150.025], ["M9", 155.684, 158.025], ["M9", 155.684, 160.659],
    ["M9", 215.084, 150.025], ["M9", 215.084, 158.025], ["M9", 215.084, 160.659], ["M9", 209.684, 150.025],
    ["M9", 209.684, 158.025], ["M9", 209.684, 160.659], ["M9", 204.284, 150.025], ["M9", 204.284, 158.025],
    ["M9", 204.284, 160.659], ["M9", 263.684, 150.025], ["M9", 263.684, 158.025], ["M9", 263.684, 160.659],
    ["M9", 258.284, 150.025], ["M9", 258.284, 158.025], ["M9", 258.284, 160.659], ["M9", 252.884, 150.025],
    ["M9", 252.884, 158.025], ["M9", 252.884, 160.659], ["M9", 312.284, 150.025], ["M9", 312.284, 158.025],
    ["M9", 312.284, 160.659], ["M9", 306.884, 150.025], ["M9", 306.884, 158.025], ["M9", 306.884, 160.659],
    ["M9", 301.484, 150.025], ["M9", 301.484, 158.025], ["M9", 301.484, 160.659], ["M9", 366.284, 150.025],
    ["M9", 366.284, 158.025], ["M9", 366.284, 160.659], ["M9", 360.884, 150.025], ["M9", 360.884, 158.025],
    ["M9", 360.884, 160.659], ["M9", 355.484, 150.025], ["M9", 355.484, 158.025], ["M9", 355.484, 160.659],
    ["M9", 414.884, 150.025], ["M9", 414.884, 158.025], ["M9", 414.884, 160.659], ["M9", 409.484, 150.025],
    ["M9", 409.484, 158.025], ["M9", 409.484, 160.659], ["M9", 404.084, 150.025], ["M9", 404.084, 158.025],
    ["M9", 404.084, 160.659], ["M9", 463.484, 150.025], ["M9", 463.484, 158.025], ["M9", 463.484, 160.659],
    ["M9", 458.084, 150.025], ["M9", 458.084, 158.025], ["M9", 458.084, 160.659], ["M9", 452.684, 150.025],
    ["M9", 452.684, 158.025], ["M9", 452.684, 160.659], ["M9", 512.084, 150.025], ["M9", 512.084, 158.025],
    ["M9", 512.084, 160.659], ["M9", 506.684, 150.025], ["M9", 506.684, 158.025], ["M9", 506.684, 160.659],
]
# VSS: 33 bumps, 288 points
sources.VSS = [
    ["M9", 39.584, 25.025], ["M9", 39.584, 33.025], ["M9", 39.584, 41.025], ["M9", 34.184, 25.025],
    ["M9", 34.184, 33.025], ["M9", 34.184, 41.025], ["M9", 28.784, 25.025], ["M9", 28.784, 33.025],
    ["M9", 28.784, 41.025], ["M9", 88.184, 25.025], ["M9", 88.184, 33.025], ["M9", 88.184, 41.025],
    ["M9", 82.784, 25.025], ["M9", 82.784, 33.025], ["M9", 82.784, 41.025], ["M9", 77.384, 25.025],
    ["M9", 77.384, 33.025], ["M9", 77.384, 41.025], ["M9", 142.184, 25.025], ["M9", 142.184, 33.025],
    ["M9", 142.184, 41.025], ["M9", 136.784, 25.025], ["M9", 136.784, 33.025], ["M9", 136.784, 41.025],
    ["M9", 131.384, 25.025], ["M9", 131.384, 33.025], ["M9", 131.384, 41.025], ["M9", 190.784, 25.025],
    ["M9", 190.784, 33.025], ["M9", 190.784, 41.025], ["M9", 185.384, 25.025], ["M9", 185.384, 33.025],
    ["M9", 185.384, 41.025], ["M9", 179.984, 25.025], ["M9", 179.984, 33.025], ["M9", 179.984, 41.025],
    ["M9", 239.384, 25.025], ["M9", 239.384, 33.025], ["M9", 239.384, 41.025], ["M9", 233.984, 25.025],
    ["M9", 233.984, 33.025], ["M9", 233.984, 41.025], ["M9", 228.584, 25.025], ["M9", 228.584, 33.025],
    ["M9", 228.584, 41.025], ["M9", 287.984, 25.025], ["M9", 287.984, 33.025], ["M9", 287.984, 41.025],
    ["M9", 282.584, 25.025], ["M9", 282.584, 33.025], ["M9", 282.584, 41.025], ["M9", 277.184, 25.025],
    ["M9", 277.184, 33.025], ["M9", 277.184, 41.025], ["M9", 341.984, 25.025], ["M9", 341.984, 33.025],
    ["M9", 341.984, 41.025], ["M9", 336.584, 25.025], ["M9", 336.584, 33.025], ["M9", 336.584, 41.025],
    ["M9", 331.184, 25.025], ["M9", 331.184, 33.025], ["M9", 331.184, 41.025], ["M9", 390.584, 25.025],
    ["M9", 390.584, 33.025], ["M9", 390.584, 41.025], ["M9", 385.184, 25.025], ["M9", 385.184, 33.025],
    ["M9", 385.184, 41.025], ["M9", 379.784, 25.025], ["M9", 379.784, 33.025], ["M9", 379.784, 41.025],
    ["M9", 439.184, 25.025], ["M9", 439.184, 33.025], ["M9", 439.184, 41.025], ["M9", 433.784, 25.025],
    ["M9", 433.784, 33.025], ["M9", 433.784, 41.025], ["M9", 428.384, 25.025], ["M9", 428.384, 33.025],
    ["M9", 428.384, 41.025], ["M9", 487.784, 25.025], ["M9", 487.784, 33.025], ["M9", 487.784, 41.025],
    ["M9", 482.384, 25.025], ["M9", 482.384, 33.025], ["M9", 482.384, 41.025], ["M9", 476.984, 25.025],
    ["M9", 476.984, 33.025], ["M9", 476.984, 41.025], ["M9", 536.384, 25.025], ["M9", 536.384, 33.025],
    ["M9", 536.384, 41.025], ["M9", 530.984, 25.025], ["M9", 530.984, 33.025], ["M9", 530.984, 41.025],
    ["M9", 39.584, 75.025], ["M9", 39.584, 83.025], ["M9", 39.584, 91.025], ["M9", 34.184, 75.025],
    ["M9", 34.184, 83.025], ["M9", 34.184, 91.025], ["M9", 28.784, 75.025], ["M9", 28.784, 83.025],
    ["M9", 28.784, 91.025], ["M9", 88.184, 75.025], ["M9", 88.184, 83.025], ["M9", 88.184, 91.025],
    ["M9", 82.784, 75.025], ["M9", 82.784, 83.025], ["M9", 82.784, 91.025], ["M9", 77.384, 75.025],
    ["M9", 77.384, 83.025], ["M9", 77.384, 91.025], ["M9", 142.184, 75.025], ["M9", 142.184, 83.025],
    ["M9", 142.184, 91.025], ["M9", 136.784, 75.025], ["M9", 136.784, 83.025], ["M9", 136.784, 91.025],
    ["M9", 131.384, 75.025], ["M9", 131.384, 83.025], ["M9", 131.384, 91.025], ["M9", 190.784, 75.025],
    ["M9", 190.784, 83.025], ["M9", 190.784, 91.025], ["M9", 185.384, 75.025], ["M9", 185.384, 83.025],
    ["M9", 185.384, 91.025], ["M9", 179.984, 75.025], ["M9", 179.984, 83.025], ["M9", 179.984, 91.025],
    ["M9", 239.384, 75.025], ["M9", 239.384, 83.025], ["M9", 239.384, 91.025], ["M9", 233.984, 75.025],
    ["M9", 233.984, 83.025], ["M9", 233.984, 91.025], ["M9", 228.584, 75.025], ["M9", 228.584, 83.025],
    ["M9", 228.584, 91.025], ["M9", 287.984, 75.025], ["M9", 287.984, 83.025], ["M9", 287.984, 91.025],
    ["M9", 282.584, 75.025], ["M9", 282.584, 83.025], ["M9", 282.584, 91.025], ["M9", 277.184, 75.025],
    ["M9", 277.184, 83.025], ["M9", 277.184, 91.025], ["M9", 341.984, 75.025], ["M9", 341.984, 83.025],
    ["M9", 341.984, 91.025], ["M9", 336.584, 75.025], ["M9", 336.584, 83.025], ["M9", 336.584, 91.025],
    ["M9", 331.184, 75.025], ["M9", 331.184, 83.025], ["M9", 331.184, 91.025], ["M9", 390.584, 75.025],
    ["M9", 390.584, 83.025], ["M9", 390.584, 91.025], ["M9", 385.184, 75.025], ["M9", 385.184, 83.025],
    ["M9", 385.184, 91.025], ["M9", 379.784, 75.025], ["M9", 379.784, 83.025], ["M9", 379.784, 91.025],
    ["M9", 439.184, 75.025], ["M9", 439.184, 83.025], ["M9", 439.184, 91.025], ["M9", 433.784, 75.025],
    ["M9", 433.784, 83.025], ["M9", 433.784, 91.025], ["M9", 428.384, 75.025], ["M9", 428.384, 83.025],
    ["M9", 428.384, 91.025], ["M9", 487.784, 75.025], ["M9", 487.784, 83.025], ["M9", 487.784, 91.025],
    ["M9", 482.384, 75.025], ["M9", 482.384, 83.025], ["M9", 482.384, 91.025], ["M9", 476.984, 75.025],
    ["M9", 476.984, 83.025], ["M9", 476.984, 91.025], ["M9", 536.384, 75.025], ["M9", 536.384, 83.025],
    ["M9", 536.384, 91.025], ["M9", 530.984, 75.025], ["M9", 530.984, 83.025], ["M9", 530.984, 91.025],
    ["M9", 39.584, 125.025], ["M9", 39.584, 133.025], ["M9", 39.584, 141.025], ["M9", 34.184, 125.025],
    ["M9", 34.184, 133.025], ["M9", 34.184, 141.025], ["M9", 28.784, 125.025], ["M9", 28.784, 133.025],
    ["M9", 28.784, 141.025], ["M9", 88.184, 125.025], ["M9", 88.184, 133.025], ["M9", 88.184, 141.025],
    ["M9", 82.784, 125.025], ["M9", 82.784, 133.025], ["M9", 82.784, 141.025], ["M9", 77.384, 125.025],
    ["M9", 77.384, 133.025], ["M9", 77.384, 141.025], ["M9", 142.184, 125.025], ["M9", 142.184, 133.025],
    ["M9", 142.184, 141.025], ["M9", 136.784, 125.025], ["M9", 136.784, 133.025], ["M9", 136.784, 141.025],
    ["M9", 131.384, 125.025], ["M9", 131.384, 133.025], ["M9", 131.384, 141.025], ["M9", 190.784, 125.025],
    ["M9", 190.784, 133.025], ["M9", 190.784, 141.025], ["M9", 185.384, 125.025], ["M9", 185.384, 133.025],
    ["M9", 185.384, 141.025], ["M9", 179.984, 125.025], ["M9", 179.984, 133.025], ["M9", 179.984, 141.025],
    ["M9", 239.384, 125.025], ["M9", 239.384, 133.025], ["M9", 239.384, 141.025], ["M9", 233.984, 125.025],
    ["M9", 233.984, 133.025], ["M9", 233.984, 141.025], ["M9", 228.584, 125.025], ["M9", 228.584, 133.025],
    ["M9", 228.584, 141.025], ["M9", 287.984, 125.025], ["M9", 287.984, 133.025], ["M9", 287.984, 141.025],
    ["M9", 282.584, 125.025], ["M9", 282.584, 133.025], ["M9", 282.584, 141.025], ["M9", 277.184, 125.025],
    ["M9", 277.184, 133.025], ["M9", 277.184, 141.025], ["M9", 341.984, 125.025], ["M9", 341.984, 133.025],
    ["M9", 341.984, 141.025], ["M9", 336.584, 125.025], ["M9", 336.584, 133.025], ["M9", 336.584, 141.025],
    ["M9", 331.184, 125.025], ["M9", 331.184, 133.025], ["M9", 331.184, 141.025], ["M9", 390.584, 125.025],
    ["M9", 390.584, 133.025], ["M9", 390.584, 141.025], ["M9", 385.184, 125.025], ["M9", 385.184, 133.025],
    ["M9", 385.184, 141.025], ["M9", 379.784, 125.025], ["M9", 379.784, 133.025], ["M9", 379.784, 141.025],
    ["M9", 439.184, 125.025], ["M9", 439.184, 133.025], ["M9", 439.184, 141.025], ["M9", 433.784, 125.025],
    ["M9", 433.784, 133.025], ["M9", 433.784, 141.025], ["M9", 428.384, 125.025], ["M9", 428.384, 133.025],
    ["M9", 428.384, 141.025], ["M9", 487.784, 125.025], ["M9", 487.784, 133.025], ["M9", 487.784, 141.025],
    ["M9", 482.384, 125.025], ["M9", 482.384, 133.025], ["M9", 482.384, 141.025], ["M9", 476.984, 125.025],
    ["M9", 476.984, 133.025], ["M9", 476.984, 141.025], ["M9", 536.384, 125.025], ["M9", 536.384, 133.025],
    ["M9", 536.384, 141.025], ["M9", 530.984, 125.025], ["M9", 530.984, 133.025], ["M9", 530.984, 141.025],
]
