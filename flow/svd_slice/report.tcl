# ------------------------------------------------------------------------------
# report.tcl
# Placed slice timing and checks in one mode
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Placed design, or a later stage's with its clock tree
set stage   $::env(SLICE_STAGE)
set mode    $::env(SLICE_MODE)
set reports $::env(SLICE_REPORTS)/$stage/$mode
file mkdir $reports
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}

read_sdc constraints/svd_slice_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Path groups by the endpoint's unit
# ------------------------------------------------------------------------------

set units {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        dict set units $unit 1
    }
}
foreach unit [dict keys $units] {
    group_path -name $unit -to [get_cells $unit.*]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set summary [open $reports/summary.txt w]
puts $summary [format "%-12s %s" mode $mode]
puts $summary [format "%-12s %.1f" setup_ps [worst_slack -max]]
puts $summary [format "%-12s %.1f" hold_ps  [worst_slack -min]]
puts $summary [format "%-12s %.1f" tns_ps   [total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count 5 -format end     > $reports/setup_groups.txt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} \
    -digits 1                                                     > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end     > $reports/hold_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
    error "report: $mode constraints leave gaps, see $reports/check_setup.txt"
}

# Register files placed inside the core, facing the datapath, apart
set core [[ord::get_db_block] getCoreArea]
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    set bank [regexp {bank[^0-9]*1} [$macro getName]]
    set facing [expr {$bank ? "R0" : "MY"}]
    if {![$macro isPlaced] || [$macro getOrient] ne $facing
        || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "report: [$macro getName] is not placed in the core as $facing"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "report: [$macro getName] overlaps [$other getName]"
        }
    }
}

# Legal cells and connected supplies
if {[catch {check_placement -verbose} message]} {
    error "report: illegal placement: $message"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
