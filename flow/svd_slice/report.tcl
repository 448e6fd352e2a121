# ------------------------------------------------------------------------------
# report.tcl
# Slice timing and checks of one stage and mode
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SLICE_FLOW)/clock_spread.tcl

# Placed design, or a later stage's with its clock tree
set stage   $::env(SLICE_STAGE)
set mode    $::env(SLICE_MODE)
set reports $::env(SLICE_REPORTS)/$stage/$mode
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
read_sdc constraints/svd_slice_$mode.sdc
if {!$routed} {
    estimate_parasitics -placement
}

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
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %.1f" setup_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" hold_ps  [worst_slack -min]]
puts $summary [format "%-22s %.1f" tns_ps   [total_negative_slack -max]]

# Slack, latency and skew at each corner. The latency and skew figures take
# the earliest and latest arrival at the clock pins of flops and register
# files, derates included, and the flop figures the mean and spread of the
# flops alone.
foreach corner $::env(CORNERS) {
    puts $summary [format "%-22s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $summary [format "%-22s %.1f" hold_${corner}_ps  [worst_slack -min -corner $corner]]
    if {$stage eq "3_place"} continue
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency -> early late skew]} {
        error "report: no clock latency read at $corner"
    }
    puts $summary [format "%-22s %.1f" latency_${corner}_min_ps $early]
    puts $summary [format "%-22s %.1f" latency_${corner}_max_ps $late]
    puts $summary [format "%-22s %.1f" skew_${corner}_ps $skew]
    lassign [register_clock_spread [get_name [lindex [all_clocks] 0]] $corner] earliest latest mean
    puts $summary [format "%-22s %.1f" flop_clock_${corner}_mean_ps   $mean]
    puts $summary [format "%-22s %.1f" flop_clock_${corner}_spread_ps [expr {$latest - $earliest}]]
    set clock_report [open $reports/clock_$corner.txt w]
    puts $clock_report $latency
    close $clock_report
    report_clock_skew -corner $corner -digits 1 >> $reports/clock_$corner.txt
}
close $summary

report_checks -path_delay max -group_path_count 5 -format end     > $reports/setup_groups.txt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} \
    -digits 1                                                     > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end     > $reports/hold_groups.txt
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} \
    -digits 1                                                     > $reports/hold_paths.txt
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
