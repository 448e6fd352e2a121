# ------------------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed slice
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Extracted wires at both corners
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Pins of every net and place of every instance, to find what the repair
# touched
proc layout_snapshot {block} {
    set snapshot {}
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set snapshot net [$net getName] $pins
    }
    foreach inst [$block getInsts] {
        dict set snapshot inst [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$setup_before >= 0 && $hold_before >= $hold_margin} {
    puts "ECO: nothing to repair"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
    exit
}

set before [layout_snapshot $block]
remove_fillers
global_route -start_incremental

# Setup first, and only where it fails, so that the routed cells that meet
# timing keep their sizes
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Nets whose pins changed or whose cells moved lose their wires and are
# routed again
set after [layout_snapshot $block]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} continue
    set changed [expr {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            if {![dict exists $before inst $inst] || [dict get $before inst $inst] ne [dict get $after inst $inst]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted more nets lose their wires"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/5_4_eco_drc.rpt] > 0} {
    error "eco: the router left violations, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The database is written before the check extraction, which drops the
# router's patches from the session
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
puts [format "ECO after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
