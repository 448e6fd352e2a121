# ------------------------------------------------------------------------------
# pins.tcl
# Top pin sides: streams west and east, the rest south
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]
lassign [plan::row] row_x row_y pitch

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Sides by interface
set sides [dict create \
    west   {s_axis_*} \
    east   {m_axis_*} \
    middle {core_clk core_rst_n apb_clk apb_rst_n test_clk apb_* bist_*} \
    south  {scan_* test_mode}]

# Streams stay within the strip's height, below the slice row
set strip_low  [format %.3f [expr {[$core yMin] / $um}]]
set strip_high [format %.3f [expr {$row_y / $um}]]

# Clocks, resets, APB and BIST in the middle third of the south edge, by the
# clock root and the APB registers
set third      [expr {([$die xMax] - [$die xMin]) / 3}]
set middle_low  [format %.3f [expr {([$die xMin] + $third) / $um}]]
set middle_high [format %.3f [expr {([$die xMin] + 2 * $third) / $um}]]

set regions [dict create \
    west   left:$strip_low-$strip_high \
    east   right:$strip_low-$strip_high \
    middle bottom:$middle_low-$middle_high \
    south  bottom:*]

set placed {}
dict for {side patterns} $sides {
    set names [ports_matching $patterns]
    if {[llength $names] == 0} {
        error "pins: no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    lappend placed {*}$names
    puts [format "pins: %-6s %4d ports, %s" $side [llength $names] [dict get $regions $side]]
}

# Every port must have a side
set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getName] in $placed} continue
    $bterm getName
}]
if {[llength $missing] > 0} {
    error "pins: ports without a side: $missing"
}
