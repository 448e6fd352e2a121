# ------------------------------------------------------------------------------
# reset_tap.tcl
# Stream gates fed from the reset pin ahead of hold delays
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The shift round's hold repair delays core_rst_n for the reset synchronizer
# and its scan bypass, which test_clk times, and it may put that delay on a
# branch that the stream gates share. Func and mbist bound the gates' path
# from the pin to s_axis_tready and m_axis_tvalid at 1.176 ns, and no mode
# checks its hold, so each gate behind a hold cell is moved onto the net of
# the pin's input buffer, ahead of every hold cell.
set eco_from $::env(TOP_ECO_FROM)
set eco_to   $::env(TOP_ECO_TO)
read_db $::env(RESULTS_DIR)/$eco_from.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Whether a net reaches an output port through repeaters alone
proc reaches_port {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [reaches_port [[output_iterm $inst] getNet]]} {
            return 1
        }
    }
    return 0
}

# Loads of the reset tree that are no repeaters, each with whether a hold
# cell lies between it and the pin
proc tree_loads {net behind_hold} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set hold [expr {$behind_hold || [string match HB* [[$inst getMaster] getName]]}]
            lappend loads {*}[tree_loads [[output_iterm $inst] getNet] $hold]
        } else {
            lappend loads [list $iterm $behind_hold]
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Gates to move
# ------------------------------------------------------------------------------

set pin_net [[$block findBTerm core_rst_n] getNet]
set pin_loads [lmap iterm [$pin_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
if {[llength $pin_loads] != 1 || ![is_repeater [[lindex $pin_loads 0] getInst]]} {
    error "reset_tap: core_rst_n does not drive one input buffer"
}
set trunk [[output_iterm [[lindex $pin_loads 0] getInst]] getNet]

set moves {}
foreach load [tree_loads $trunk 0] {
    lassign $load iterm behind_hold
    set inst [$iterm getInst]
    if {!$behind_hold || [$iterm getNet] eq $trunk} continue
    if {![reaches_port [[output_iterm $inst] getNet]]} continue
    lappend moves $iterm
}

extract_corners $::env(RESULTS_DIR)/${eco_to}_before.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
puts [format "reset tap before: setup %.1f ps, hold %.1f ps, %d stream gates behind hold cells" \
          [worst_slack -max] [worst_slack -min] [llength $moves]]

if {[llength $moves] == 0} {
    write_db $::env(RESULTS_DIR)/$eco_to.odb
    exit
}

# ------------------------------------------------------------------------------
# Reconnection and routing
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set touched [list $trunk]
foreach iterm $moves {
    set old [$iterm getNet]
    lappend touched $old
    $iterm disconnect
    $iterm connect $trunk
    puts "reset tap: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$trunk getName]"
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/${eco_to}_drc.rpt] > 0} {
    error "reset_tap: the router left violations, see $::env(REPORTS_DIR)/${eco_to}_drc.rpt"
}
if {![design_is_routed]} {
    error "reset_tap: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the check extraction, which drops the
# router's patches from the session
write_db $::env(RESULTS_DIR)/$eco_to.odb

extract_corners $::env(RESULTS_DIR)/${eco_to}_after.spef
puts [format "reset tap after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
