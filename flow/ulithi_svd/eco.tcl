# ------------------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Each round takes the last one's result and repairs it in one mode's own
# constraints (TOP_ECO_SDC), hold always and setup where TOP_ECO_SETUP is 1.
# The flow's constraints leave the test pins free and see hold misses through
# the clock muxes that no mode has, and they do not hold the shift budgets.
set eco_from     $::env(TOP_ECO_FROM)
set eco_to       $::env(TOP_ECO_TO)
set mode_sdc     $::env(TOP_ECO_SDC)
set repair_setup $::env(TOP_ECO_SETUP)
read_db $::env(RESULTS_DIR)/$eco_from.odb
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

extract_corners $::env(RESULTS_DIR)/${eco_to}_before.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {($setup_before >= 0 || !$repair_setup) && $hold_before >= $hold_margin} {
    puts "ECO: nothing to repair"
    write_db $::env(RESULTS_DIR)/$eco_to.odb
    exit
}

set before [layout_snapshot $block]
remove_fillers
global_route -start_incremental

# Setup first, and only where it fails, so that the routed cells that meet
# timing keep their sizes
if {$setup_before < 0 && $repair_setup} {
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
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/${eco_to}_drc.rpt] > 0} {
    error "eco: the router left violations, see $::env(REPORTS_DIR)/${eco_to}_drc.rpt"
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
write_db $::env(RESULTS_DIR)/$eco_to.odb

extract_corners $::env(RESULTS_DIR)/${eco_to}_after.spef
puts [format "ECO after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
