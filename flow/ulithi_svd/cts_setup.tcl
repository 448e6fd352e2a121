# ------------------------------------------------------------------------------
# cts_setup.tcl
# Top clock wire values and register file before the tree
# ------------------------------------------------------------------------------

# The tree is sized for M5 wires, whose resistance is well under the
# platform's estimate for clock wires
set_wire_rc -clock -layer M5

# The tree builder puts the register file and the slices on one macro tree,
# which clocked the register file well before the flops and spread the
# slices' clock pins over 109 ps at SS. Their clock pins leave the clock net
# here, and cts.tcl hangs the register file on the register tree and feeds
# the slices from a balanced tree of their own once the register tree is
# built. Where the register file's ports are gated, their gates' clock pins
# leave it instead.
source $::env(PROJECT_DIR)/flow/svd_slice/regfile_clock.tcl
set block [ord::get_db_block]
set root  [[[$block findInst u_core_clk_mux.u_ao] findITerm Y] getNet]
set detached [dict create fakeregfile_64x64 0 svd_slice 0]
set pin_names [dict create fakeregfile_64x64 {rclk wclk} svd_slice {core_clk}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock] || ![dict exists $detached $master]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni [dict get $pin_names $master]} continue
        set sink [regfile_clock_sink $iterm]
        if {[$sink getNet] ne $root} {
            error "cts_setup: [$inst getName]/[[$iterm getMTerm] getName] is not on the core clock root"
        }
        $sink disconnect
        dict incr detached $master
    }
}
if {[dict get $detached fakeregfile_64x64] != 2 || [dict get $detached svd_slice] != 8} {
    error "cts_setup: [dict get $detached fakeregfile_64x64] register file and\
        [dict get $detached svd_slice] slice clock pins found, not 2 and 8"
}
puts "Clock setup: register file and slice clock pins taken off [$root getName]"
