# ------------------------------------------------------------------------------
# plan.tcl
# Floorplan sizes and slice row positions
# ------------------------------------------------------------------------------

namespace eval plan {
    variable channel_um  12.0
    variable strip_um    32.0
    variable margin_um   5.4

    # Slice origins stay on a 0.192 um grid, which holds the M4 and M6 tracks in
    # y and the M5 and M7 tracks in x, so every slice's pins land on top tracks.
    variable grid_um     0.192
}

proc plan::dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan::snap_up {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc plan::snap_down {value grid} {
    return [expr {($value / $grid) * $grid}]
}

proc plan::lcm {a b} {
    set product [expr {$a * $b}]
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$product / $a}]
}

# Instances of one master
proc plan::instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Slice instances in chain order, by the index in their names
proc plan::slices {} {
    set found [instances_of svd_slice]
    if {[llength $found] == 0} {
        error "plan: the netlist has no svd_slice instance"
    }
    set named [lmap inst $found {list [$inst getName] $inst}]
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Slice pitch, the slice width and a channel rounded down to the grid
proc plan::pitch {} {
    variable channel_um
    variable grid_um
    set master [[lindex [slices] 0] getMaster]
    return [snap_down [expr {[$master getWidth] + [dbu $channel_um]}] [dbu $grid_um]]
}

# Origin of the slice row and the slice pitch, in database units
proc plan::row {} {
    variable strip_um
    variable grid_um
    set grid [dbu $grid_um]
    set core [[ord::get_db_block] getCoreArea]
    set x    [snap_up [$core xMin] $grid]
    set y    [snap_up [expr {[$core yMin] + [dbu $strip_um]}] $grid]
    return [list $x $y [pitch]]
}
