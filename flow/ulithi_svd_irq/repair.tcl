# ------------------------------------------------------------------------------
# repair.tcl
# Hold repair of the interrupt ECO in one mode
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Each round takes the last one's result and repairs hold in one mode's own
# constraints (IRQ_SDC). Setup is only reported, since its repair would
# resize 1.0 cells.
set eco_from $::env(IRQ_FROM)
set eco_to   $::env(IRQ_TO)
read_db $::env(RESULTS_DIR)/$eco_from.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# The 1.0 cells, which keep their places
set held {}
set names [open $::env(RESULTS_DIR)/start_cells.txt]
while {[gets $names name] >= 0} {
    dict set held $name 1
}
close $names

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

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
read_sdc $::env(IRQ_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "repair before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before < 0} {
    report_checks -path_delay max -group_path_count 5 -format end
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$hold_before >= $hold_margin} {
    puts "repair: nothing to repair"
    write_db $::env(RESULTS_DIR)/$eco_to.odb
    exit
}

set before [layout_snapshot $block]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose

# Only the ECO's cells and the new buffers move
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
}
check_placement -verbose

set after [layout_snapshot $block]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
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
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "repair: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/${eco_to}_drc.rpt] > 0} {
    error "repair: the router left violations, see $::env(REPORTS_DIR)/${eco_to}_drc.rpt"
}
if {![design_is_routed]} {
    error "repair: the design has unrouted nets"
}

# The database is written before the check extraction, which drops the
# router's patches from the session
write_db $::env(RESULTS_DIR)/$eco_to.odb

extract_corners $::env(RESULTS_DIR)/${eco_to}_after.spef
puts [format "repair after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
