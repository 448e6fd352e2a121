# ------------------------------------------------------------------------------
# timing_classes.tcl
# Every endpoint's slack and worst path shape
# ------------------------------------------------------------------------------

# Run from the project's root, where the constraints source each other
foreach name {CLASSES_DESIGN CLASSES_MODE CLASSES_CORNER CLASSES_NETLIST CLASSES_SPEF CLASSES_SDC
              CLASSES_LEF CLASSES_LIBERTY CLASSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(CLASSES_NETLIST) $::env(CLASSES_SPEF) $::env(CLASSES_SDC) \
                  $::env(CLASSES_LEF) $::env(CLASSES_LIBERTY)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing or empty file $file"
    }
}
file mkdir $::env(CLASSES_OUT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The LEF views mark the register files and slices as blocks, which the
# mean clock arrival of the port budgets leaves out, as sign-off does
suppress_message STA 1212
foreach lef $::env(CLASSES_LEF) {
    read_lef $lef
}
foreach liberty $::env(CLASSES_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CLASSES_NETLIST)
link_design $::env(CLASSES_DESIGN)

# The port budgets read clock arrivals on extracted wires, so the
# parasitics go in ahead of the constraints and again after them
read_spef $::env(CLASSES_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(CLASSES_SDC)

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set by the constraints reaches a net only once its parasitics are
# read again
read_spef $::env(CLASSES_SPEF)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $::env(CLASSES_OUT)/summary.txt w]
puts $summary "design  $::env(CLASSES_DESIGN)"
puts $summary "mode    $::env(CLASSES_MODE)"
puts $summary "corner  $::env(CLASSES_CORNER)"
puts $summary "netlist $::env(CLASSES_NETLIST)"
puts $summary "spef    $::env(CLASSES_SPEF)"
puts $summary "sdc     $::env(CLASSES_SDC)"
foreach clock [all_clocks] {
    puts $summary "clock   [get_name $clock] [get_property $clock period]"
}
foreach liberty $::env(CLASSES_LIBERTY) {
    puts $summary "liberty $liberty"
}
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split [string trim $annotation] \n] {
    puts $summary "spef    [string trim $line]"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The data path after the startpoint: its first arrival, the cells passed,
# their delay, the SLVT cells among them and the delay of the others, the
# wire delay, and the clock pin that launched the path
proc path_shape {end} {
    set points [get_property $end points]
    set start [get_property $end startpoint]
    set clock ""
    if {![$start is_top_level_port]} {
        set pins [[$end path] pins]
        set clock [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        if {$clock eq "" || [$clock instance] ne [$start instance]} {
            error "no clock pin ahead of the startpoint [get_full_name $start]"
        }
    }
    set first [get_property [lindex $points 0] arrival]
    set last $first
    set depth 0
    set cell 0.0
    set slvt 0
    set other_vt 0.0
    set wire 0.0
    set previous [get_property [lindex $points 0] pin]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $last}]
        if {![$pin is_top_level_port] && ![$previous is_top_level_port]
            && [$pin instance] eq [$previous instance]} {
            set cell [expr {$cell + $delay}]
            incr depth
            if {[string match *_SL [get_property [$pin instance] ref_name]]} {
                incr slvt
            } else {
                set other_vt [expr {$other_vt + $delay}]
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
        set last $arrival
    }
    list $clock $first $depth $cell $slvt $other_vt $wire
}

proc cell_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [$pin instance] ref_name
}

# A pin's slack in ps, or a dash where no check of that kind reaches it
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return -
    }
    format %.2f $slack
}

# Worst setup slack of the data leaving the endpoint's own cell, which
# bounds how far its clock can be delayed
proc slack_after {pin} {
    if {[$pin is_top_level_port]} {
        return -
    }
    set worst -
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} continue
        set slack [pin_slack $output slack_max]
        if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# One row for each path: the worst into each endpoint that find_timing_paths
# returns. Pin arrivals and slacks are read only after every path is walked,
# because such a query frees the paths.
proc write_paths {table check delay other ends} {
    set found {}
    foreach end $ends {
        set pin [$end pin]
        set start [get_property $end startpoint]
        lappend found [list $pin [path_shape $end] $check [$end check_role] [format %.2f [get_property $end slack]] \
            [get_full_name $pin] [cell_of $pin] [get_full_name $start] [cell_of $start]]
    }

    # The cell delay takes in the launching clock to output
    foreach row $found {
        lassign $row pin shape
        lassign $shape clock first depth cell slvt other_vt wire
        set launch $first
        if {$clock ne ""} {
            set launch [get_property $clock arrival_${delay}_rise]
            set cell [expr {$cell + $first - $launch}]
        }
        set after [expr {$check eq "setup" ? [slack_after $pin] : "-"}]
        puts $table [join [concat [lrange $row 2 end] $depth [format %.2f $cell] $slvt [format %.2f $other_vt] \
            [format %.2f $wire] [format %.2f $launch] [pin_slack $pin $other] $after] \t]
    }
    llength $found
}

set header [join {check role slack end end_cell start start_cell depth cell slvt other_vt wire launch other_check
                  after} \t]

# Every endpoint
set table [open $::env(CLASSES_OUT)/endpoints.tsv w]
puts $table $header
set rows 0
foreach {check delay other} {setup max slack_min hold min slack_max} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -sort_by_slack]
    incr rows [write_paths $table $check $delay $other $ends]
    puts $summary "$check endpoints [llength $ends]"
    puts $summary "$check worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
    puts $summary "$check tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]"
}
puts $table "# end $rows"
close $table

# Paths from the register files, which a forward or a select can hide
# behind an endpoint's worst path
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
if {[llength $macros] == 0} {
    error "no register file in $::env(CLASSES_DESIGN)"
}
set table [open $::env(CLASSES_OUT)/macro_reads.tsv w]
puts $table $header
set rows 0
foreach {check delay other} {setup max slack_min hold min slack_max} {
    set ends [find_timing_paths -from $macros -path_delay $delay -group_path_count 100000000 -sort_by_slack]
    incr rows [write_paths $table $check $delay $other $ends]
}
puts $table "# end $rows"
close $table
puts $summary "macros [llength $macros]"
puts $summary "end"
close $summary
