# ------------------------------------------------------------------------------
# clock_spread.tcl
# Clock arrival spread over the slice's flops
# ------------------------------------------------------------------------------

# Earliest, latest and mean arrival of the clock's rising edge at the scan
# flops at one corner, each pin taken midway between its early and late
# arrival. Register files and clock gates are left out.
proc register_clock_spread {clock corner} {
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock_spread: no arrival of $clock at [get_full_name $pin] at $corner"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    if {[llength $arrivals] == 0} {
        error "clock_spread: $clock reaches no scan flop"
    }
    set sorted [lsort -real $arrivals]
    list [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
