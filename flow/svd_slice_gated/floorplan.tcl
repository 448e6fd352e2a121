# ------------------------------------------------------------------------------
# floorplan.tcl
# Release 1.2 slice on the 1.0 outline
# ------------------------------------------------------------------------------

# The 1.0 script measures the netlist and picks the grid point nearest the
# start utilization. The twelve clock gates add 8 um2, which moves that pick
# to 54.000 x 129.600 um, so the 1.0 outline is set again here and only the
# utilization is taken from the 1.2 netlist.
source flow/svd_slice/floorplan.tcl

set core_width  54.000
set core_height 120.960
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
puts [format "Slice outline of 1.0 %.3f x %.3f um, %.2f%% of %.1f um2" \
    $die_width $die_height $utilization $netlist_area]

set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "%-16s %s" die_um     [format "%.3f %.3f" $die_width $die_height]]
puts $outline [format "%-16s %s" core_um    [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]
puts $outline [format "%-16s %.1f" netlist_um2 $netlist_area]
puts $outline [format "%-16s %.1f" synth_um2 $synth_area]
puts $outline [format "%-16s %.2f" utilization $utilization]
close $outline
