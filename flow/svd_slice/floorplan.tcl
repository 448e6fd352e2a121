# ------------------------------------------------------------------------------
# floorplan.tcl
# Slice outline from the netlist area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Cells and register files of the netlist
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set netlist_area [expr {$netlist_area + $width * $height}]
}

# The slice keeps the plan's 64 by 150 um shape, scaled to the start utilization
set core_area   [expr {$netlist_area / ($::env(SLICE_UTILIZATION) / 100.0)}]
set core_width  [expr {sqrt($core_area * 64.0 / 150.0)}]
set core_height [expr {$core_area / $core_width}]

# Width on the site and M5 grid (0.432 um), height on the row and M4 grid (2.16 um)
set core_width  [expr {0.432 * ceil($core_width / 0.432)}]
set core_height [expr {2.16 * ceil($core_height / 2.16)}]

# Four rows of margin all round, so that the die also stays on both grids
set margin     1.08
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
puts [format "Slice outline %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of %.1f um2" \
    $die_width $die_height $core_width $core_height $utilization $netlist_area]

set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "%-16s %s" die_um     [format "%.3f %.3f" $die_width $die_height]]
puts $outline [format "%-16s %s" core_um    [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]
puts $outline [format "%-16s %.1f" netlist_um2 $netlist_area]
puts $outline [format "%-16s %.1f" utilization $utilization]
close $outline
