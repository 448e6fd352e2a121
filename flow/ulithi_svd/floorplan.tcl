# ------------------------------------------------------------------------------
# floorplan.tcl
# Top outline from the slice row and strip
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block  [ord::get_db_block]
set slices [plan::slices]
set master [[lindex $slices 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set count  [llength $slices]

# Site, row and slice grids
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site      [$site_master getWidth]
set row       [$site_master getHeight]
set grid      [plan::dbu $plan::grid_um]
set margin    [plan::dbu $plan::margin_um]

# Core edges on the site and slice grids, so slice 0 sits flush with the west
# edge and the strip's rows start on the row grid
set core_lx [plan::snap_down $margin [plan::lcm $site $grid]]
set core_ly [plan::snap_up $margin $row]

# Slice row along the north edge, strip below it
set pitch   [plan::pitch]
set row_y   [plan::snap_up [expr {$core_ly + [plan::dbu $plan::strip_um]}] $grid]

# The core holds whole sites and rows, so its edges round up past the row
set core_ux [expr {$core_lx + [plan::snap_up [expr {($count - 1) * $pitch + $width}] $site]}]
set core_uy [expr {$core_ly + [plan::snap_up [expr {$row_y + $height - $core_ly}] $row]}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]

# The flow's own floorplan step takes the outline from these
set um [expr {double([$block getDbUnitsPerMicron])}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$die_ux / $um}] [expr {$die_uy / $um}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {$core_lx / $um}] [expr {$core_ly / $um}] \
                          [expr {$core_ux / $um}] [expr {$core_uy / $um}]]

puts [format "floorplan: %d slices of %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
          $count [expr {$width / $um}] [expr {$height / $um}] [expr {$pitch / $um}] \
          [expr {($pitch - $width) / $um}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), strip %.3f um" \
          [expr {$die_ux / $um}] [expr {$die_uy / $um}] [expr {double($die_ux) / $die_uy}] \
          [expr {($row_y - $core_ly) / $um}]]
