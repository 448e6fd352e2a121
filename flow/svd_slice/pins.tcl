# ------------------------------------------------------------------------------
# pins.tcl
# Chain pins on the west and east edges, test pins south
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Pins sit on their layer's tracks: M4 rows from 0.012 um at 0.048, M5 columns
# from 0.012 um at 0.048
proc on_track {position} {
    expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}
}

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------

# The register files fill two columns down from the core's top edge, and the
# chain enters at mid height of the logic below them
set column_height 0.0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set column_height [expr {$column_height + [ord::dbu_to_microns [[$inst getMaster] getHeight]] / 2}]
    }
}
set logic_top [expr {$core_top - $column_height}]

set chain_bits {valid op[0] op[1] op[2]}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend chain_bits "data\[$bit\]"
}

# Six tracks between pins; chain_in and chain_out share their heights so that
# neighbouring slices join with straight wires
set chain_pitch 0.288
set chain_span  [expr {($chain_pitch * ([llength $chain_bits] - 1))}]
set chain_first [expr {($core_bottom + $logic_top - $chain_span) / 2}]
foreach bit $chain_bits {
    set y [on_track $chain_first]
    place_pin -pin_name chain_in_$bit  -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name chain_out_$bit -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set chain_first [expr {$chain_first + $chain_pitch}]
}

# ------------------------------------------------------------------------------
# Clock, reset and test
# ------------------------------------------------------------------------------

# Clock in the centre of the south edge, with reset and the static test pins
# beside it
set centre [expr {$die_width / 2}]
set south_pins [dict create \
    core_clk   0.0 \
    core_rst_n 0.48 \
    scan_en    -0.48 \
    test_mode  -0.96 \
    bist_mode  0.96]
dict for {pin offset} $south_pins {
    place_pin -pin_name $pin -layer M5 -location [list [on_track [expr {$centre + $offset}]] 0] -force_to_die_boundary
}

# Each scan chain's ends at the foot of its stripe, input west of output
set stripe [expr {$die_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in_x  [on_track [expr {$stripe * ($chain + 0.25)}]]
    set scan_out_x [on_track [expr {$stripe * ($chain + 0.75)}]]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list $scan_in_x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $scan_out_x 0] -force_to_die_boundary
}
