# ------------------------------------------------------------------------------
# report.tcl
# Placed top timing by mode and path group
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage   $::env(TOP_STAGE)
set mode    $::env(TOP_MODE)
set reports $::env(TOP_REPORTS)/$stage/$mode
file mkdir $reports
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}

read_sdc constraints/ulithi_svd_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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

check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
    error "report: $mode constraints leave gaps, see $reports/check_setup.txt"
}
