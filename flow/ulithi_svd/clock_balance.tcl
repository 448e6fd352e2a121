# ------------------------------------------------------------------------------
# clock_balance.tcl
# Slice clock pins against the top's flops
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/svd_slice/clock_spread.tcl

# Arrival of the clock's rising edge at one pin, midway between early and late
proc pin_clock_arrival {clock pin corner} {
    set head "($clock ^) r "
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_balance: no arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# Latest insertion delay of the slice's flops behind its clock pin, from the
# first entry of the view's max_clock_tree_path table (the sharpest slew)
proc slice_insertion_delay {corner} {
    set path $::env(SLICE_VIEWS)/svd_slice_$corner.lib
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} \
            $text -> delay]} {
        error "clock_balance: no max_clock_tree_path in $path"
    }
    return $delay
}

# Earliest, latest and mean arrival at the slices' clock pins
proc slice_clock_spread {clock corner} {
    set arrivals [lmap pin [get_pins u_slice_*/core_clk] { pin_clock_arrival $clock $pin $corner }]
    if {[llength $arrivals] != 8} {
        error "clock_balance: [llength $arrivals] slice clock pins, not 8"
    }
    set sorted [lsort -real $arrivals]
    list [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# One line for each corner: the top's flops, the slices' pins and the slices'
# own flops as the view times them, in ps
proc clock_balance {clock corner} {
    lassign [register_clock_spread $clock $corner] flop_early flop_late flop_mean
    lassign [slice_clock_spread $clock $corner] pin_early pin_late pin_mean
    set insertion [slice_insertion_delay $corner]
    dict create flop_mean $flop_mean flop_spread [expr {$flop_late - $flop_early}] \
        pin_mean $pin_mean pin_spread [expr {$pin_late - $pin_early}] insertion $insertion \
        slice_flops [expr {$pin_mean + $insertion}] offset [expr {$pin_mean + $insertion - $flop_mean}]
}
