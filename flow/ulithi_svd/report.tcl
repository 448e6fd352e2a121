# ------------------------------------------------------------------------------
# report.tcl
# Top timing by stage, mode and path group
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage   $::env(TOP_STAGE)
set mode    $::env(TOP_MODE)
set reports $::env(TOP_REPORTS)/$stage/$mode
file mkdir $reports
read_db $::env(RESULTS_DIR)/$stage.odb
set routed [regexp {^(5_2|5_3|5_route|6_)} $stage]
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}

# Routed stages are timed on extracted wires, earlier ones on estimates. The
# wires are in place before the SDC is read, since its port budgets take the
# mean clock arrival of the session.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $reports/extracted.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    file delete $spef
} else {
    estimate_parasitics -placement
}
# Mode constraints, from the patched copy for a later release
set sdc_dir constraints
if {[info exists ::env(TOP_MODE_SDC_DIR)]} {
    set sdc_dir $::env(TOP_MODE_SDC_DIR)
}
read_sdc $sdc_dir/ulithi_svd_$mode.sdc
if {!$routed} {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# One group for each unit of the top by the endpoint's register, and one for
# the slices' pins, which hold the chain hops
set units {}
foreach inst [all_registers -cells] {
    if {[regexp {^([^.]+)\.} [get_full_name $inst] -> unit]} {
        dict set units $unit 1
    }
}
foreach unit [lsort [dict keys $units]] {
    group_path -name $unit -to [get_cells $unit.*]
}
group_path -name slices -to [get_cells u_slice_*]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc slack_ns {path} {
    return [expr {[get_property $path slack] / 1000.0}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "%-8s %-6s %10s %10s %10s" mode corner setup_ns tns_ns hold_ns]
foreach corner $::env(CORNERS) {
    puts $summary [format "%-8s %-6s %10.3f %10.3f %10.3f" $mode $corner \
        [expr {[worst_slack -max -corner $corner] / 1000.0}] \
        [expr {[total_negative_slack -max -corner $corner] / 1000.0}] \
        [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
close $summary

# Latency and skew of the core clock at each corner after the tree: the
# earliest and latest arrival at register clock pins, the top's flops alone,
# and the slices' clock pins against their own flops as the views give them
if {$stage ne "3_place" && $mode ne "shift"} {
    source $::env(TOP_SCRIPTS)/clock_balance.tcl
    set clocks [open $reports/clock.txt w]
    puts $clocks [format "%-6s %8s %8s %8s %10s %10s %10s %10s %10s %10s" corner lat_min lat_max skew \
        flop_mean flop_spread pin_mean pin_spread view_ins offset]
    foreach corner $::env(CORNERS) {
        with_output_to_variable latency {report_clock_latency -clock core_clk -corner $corner -digits 1}
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency -> early late skew]} {
            error "report: no clock latency read at $corner"
        }
        set balance [clock_balance core_clk $corner]
        puts $clocks [format "%-6s %8.1f %8.1f %8.1f %10.1f %10.1f %10.1f %10.1f %10.1f %+10.1f" $corner \
            $early $late $skew [dict get $balance flop_mean] [dict get $balance flop_spread] \
            [dict get $balance pin_mean] [dict get $balance pin_spread] [dict get $balance insertion] \
            [dict get $balance offset]]
        set detail [open $reports/clock_$corner.txt w]
        puts $detail $latency
        close $detail
        report_clock_skew -clock core_clk -corner $corner -digits 1 >> $reports/clock_$corner.txt
    }
    close $clocks
}


# Worst setup path of each group, at any corner
set groups [open $reports/setup_groups.txt w]
puts $groups [format "%-24s %9s  %-48s %s" group slack_ns startpoint endpoint]
foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    puts $groups [format "%-24s %9.3f  %-48s %s" $group [slack_ns $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst hop of the chain from one slice to the next
set slices [get_cells u_slice_*]
set paths  [find_timing_paths -from $slices -to $slices -path_delay max -group_path_count 1]
foreach path $paths {
    puts $groups [format "%-24s %9.3f  %-48s %s" "(slice to slice)" [slack_ns $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $groups

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end                        > $reports/hold_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                 > $reports/electrical.txt

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

# With propagated clocks an input that the netlist leaves unread (apb_penable)
# is listed as an unconstrained endpoint. It is no gap in the constraints, so
# only such inputs may stand in the list.
check_setup -verbose > $reports/check_setup.txt
set handle [open $reports/check_setup.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
set gaps {}
set listing 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set listing 1
        continue
    }
    set port [get_ports -quiet [string trim $line]]
    if {$listing && [string match "  *" $line] && [llength $port] == 1
            && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }
    if {$line ne ""} {
        lappend gaps $line
    }
    set listing 0
}
if {[llength $gaps] > 0} {
    error "report: $mode constraints leave gaps, see $reports/check_setup.txt"
}

# Clock bounds after the tree, in ps: the slices' clock pins within 20 of
# each other, the top's flops within TOP_FLOP_SPREAD_PS, and the slices'
# latest flops, as their view gives them, within TOP_SLICE_OFFSET_PS of the
# top's mean flop arrival
if {$stage ne "3_place" && $mode ne "shift"} {
    set misses {}
    foreach corner $::env(CORNERS) {
        set balance [clock_balance core_clk $corner]
        if {[dict get $balance pin_spread] > 20.0} {
            lappend misses [format "slice clock pins spread over %.1f ps at %s" [dict get $balance pin_spread] $corner]
        }
        if {[dict get $balance flop_spread] > $::env(TOP_FLOP_SPREAD_PS)} {
            lappend misses [format "flop clock arrivals spread over %.1f ps at %s" [dict get $balance flop_spread] $corner]
        }
        if {abs([dict get $balance offset]) > $::env(TOP_SLICE_OFFSET_PS)} {
            lappend misses [format "slice flops %+.1f ps off the top's flops at %s" [dict get $balance offset] $corner]
        }
    }
    if {[llength $misses] > 0} {
        error "report: [join $misses {; }], see $reports/clock.txt"
    }
}
