# ------------------------------------------------------------------------------
# floorplan.tcl
# Slice outline from the netlist area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells and register files of the netlist as it enters placement. Each plain
# flop counts at the area of the scan flop that replaces it after the
# floorplan, so the start utilization holds for the placed netlist.
set netlist_area 0.0
set synth_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set synth_area [expr {$synth_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFHx${size}_$suffix]
        if {$master eq "NULL"} {
            error "floorplan: no scan twin for [$inst getName]"
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set netlist_area [expr {$netlist_area + $area}]
}

# Both sides on the 2.16 um grid: the row pair and M4 step in y, and the M5
# strap pitch in x, so that the east macro column meets the straps as the
# west one does (with the width off that grid, the east column's pins were
# left 0.95 um from a strap pair and did not route). Of the grid points next
# to the plan's 64 by 150 um shape, the one nearest the start utilization is
# taken, within about a quarter of a point of it at this size.
set grid        2.16
set target      [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_area   [expr {$netlist_area / $target}]
set shape_height [expr {sqrt($core_area * 150.0 / 64.0)}]
set shape_width  [expr {$core_area / $shape_height}]
set best {}
foreach width [list [expr {$grid * floor($shape_width / $grid)}] [expr {$grid * ceil($shape_width / $grid)}]] {
    foreach steps {-1 0 1 2} {
        set height [expr {$grid * (floor($shape_height / $grid) + $steps)}]
        set miss [expr {abs($netlist_area / ($width * $height) - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $width $height]
        }
    }
}
lassign $best miss core_width core_height
set core_width  [format %.3f $core_width]
set core_height [format %.3f $core_height]

# Four rows of margin all round, so that the die also stays on both grids
set margin     1.08
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
puts [format "Slice outline %.3f x %.3f um, core %.3f x %.3f um, %.2f%% of %.1f um2 (%.1f um2 before the scan swap)" \
    $die_width $die_height $core_width $core_height $utilization $netlist_area $synth_area]

set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "%-16s %s" die_um     [format "%.3f %.3f" $die_width $die_height]]
puts $outline [format "%-16s %s" core_um    [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]
puts $outline [format "%-16s %.1f" netlist_um2 $netlist_area]
puts $outline [format "%-16s %.1f" synth_um2 $synth_area]
puts $outline [format "%-16s %.2f" utilization $utilization]
close $outline
