# ------------------------------------------------------------------------------
# cts_setup.tcl
# Clock wire values and register files before the tree
# ------------------------------------------------------------------------------

# The tree is sized for M5 wires, whose resistance is well under the
# platform's estimate for clock wires
set_wire_rc -clock -layer M5

# The tree builder would give the register files a tree of their own and
# clock them apart from the flops. Their clock pins, or their gates' clock
# pins where the ports are gated, leave the clock net here, and cts.tcl hangs
# them on the register tree once it is built.
source $::env(SLICE_FLOW)/regfile_clock.tcl
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
        set sink [regfile_clock_sink $iterm]
        set net [$sink getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ne "core_clk"} {
            error "cts_setup: [$inst getName]/[[$iterm getMTerm] getName] is clocked by [$net getName], not core_clk"
        }
        $sink disconnect
        incr detached
    }
}
if {$detached != 12} {
    error "cts_setup: $detached register file clock pins found, not 12"
}
puts "Clock setup: $detached register file clock pins taken off core_clk"
