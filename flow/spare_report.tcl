# ------------------------------------------------------------------------------
# spare_report.tcl
# Stage report with the spare flops' tied clocks allowed
# ------------------------------------------------------------------------------

# A spare flop's clock pin is tied low, so the timer lists it as an unclocked
# register pin. Those pins, and only those, are taken out of the constraint
# check's listing before the stage report judges it.
rename check_setup check_setup_of_tool

proc check_setup {args} {
    set target [lsearch -exact $args >]
    if {$target < 0} {
        error "spare_report: check_setup without an output file"
    }
    set path [lindex $args [expr {$target + 1}]]
    set options [lreplace $args $target [expr {$target + 1}]]
    with_output_to_variable listing {check_setup_of_tool {*}$options}

    set kept {}
    set lines [split $listing \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $line -> verb count]} {
            set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
            set spare [lsearch -all -regexp $pins {^  spare_c[0-9]+_sdf/CLK$}]
            if {[llength $spare] == $count} {
                incr index $count
                continue
            }
        }
        lappend kept $line
    }
    set handle [open $path w]
    puts -nonewline $handle [string trimleft [join $kept \n]]
    close $handle
}

source $::env(SPARE_BASE_REPORT)
