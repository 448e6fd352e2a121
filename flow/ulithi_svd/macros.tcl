# ------------------------------------------------------------------------------
# macros.tcl
# Slice row and the top register file
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# Slices west to east in chain order, all R0
lassign [plan::row] row_x row_y pitch
set index 0
foreach slice [plan::slices] {
    set x [expr {$row_x + $index * $pitch}]
    place_macro -macro_name [$slice getName] -location [list [expr {$x / $um}] [expr {$row_y / $um}]] \
        -orientation R0
    incr index
}

# The register file stands upright at the strip's west end, mirrored (MY) so
# that its M4 pins face east towards the chase engine. Turned by 90 degrees, its
# M4 pins and supply straps would run across the M4 direction.
set grid [plan::dbu $plan::grid_um]
foreach regfile [plan::instances_of fakeregfile_64x64] {
    set height [[$regfile getMaster] getHeight]
    set y [plan::snap_down [expr {[$core yMin] + ($row_y - [$core yMin] - $height) / 2}] $grid]
    place_macro -macro_name [$regfile getName] -location [list [expr {[$core xMin] / $um}] [expr {$y / $um}]] \
        -orientation MY
}

# The read data registers stand in a region along the register file's pin
# edge. Left to the placer, they sat 85 um east beside their loads, and the
# read cycle, which may hold only the macro's access, its wire and three gates,
# took four repeaters. The long wire moves to the registers' outputs.
set capture_um 8.0
foreach regfile [plan::instances_of fakeregfile_64x64] {
    set box    [$regfile getBBox]
    set prefix [join [lrange [split [$regfile getName] .] 0 end-2] .]
    set region [odb::dbRegion_create $block capture_[string map {. _} $prefix]]
    set x0     [expr {[$box xMax] + [plan::dbu $::env(MACRO_ROWS_HALO_X)]}]
    odb::dbBox_create $region $x0 [$box yMin] [expr {$x0 + [plan::dbu $capture_um]}] [$box yMax]
    set group [odb::dbGroup_create $region [$region getName]]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$prefix.read_register*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "macros: no read data registers under $prefix"
    }
    puts [format "macros: %d read data registers of %s in a %.1f um region at x %.3f um" \
              $count [$regfile getName] $capture_um [expr {$x0 / $um}]]
}

# Positions for the run log
foreach inst [concat [plan::slices] [plan::instances_of fakeregfile_64x64]] {
    lassign [$inst getLocation] x y
    puts [format "macros: %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {$x / $um}] [expr {$y / $um}]]
}
