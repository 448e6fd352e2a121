# ------------------------------------------------------------------------------
# gating_report.tcl
# Slack at the register file clock gates
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database on extracted wires, as the stage reports read it
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(GATING_REPORT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef

# Every clock gate that drives a register file clock pin
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach name {rclk wclk} {
        set net [[$inst findITerm $name] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "gating_report: [$inst getName]/$name is not driven by a clock gate"
        }
        lappend gates [[$driver getInst] getName]
    }
}

# Worst setup and hold at the gates' enables, in one mode at each corner
set mode $::env(GATING_MODE)
read_sdc $::env(GATING_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
set pins [lmap gate $gates {
    get_pins [string map {[ \\[ ] \\]} $gate]/ENA
}]
set out [open $::env(GATING_REPORT) w]
foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to $pins -scene $corner -group_path_count 1]
        if {[llength $pins] != [llength $gates] || [llength $paths] == 0} {
            error "gating_report: no $check path to the register file gates in $mode at $corner"
        }
        set path [lindex $paths 0]
        puts $out [format "%-6s %-6s %-6s %10.1f  %s" $mode $corner $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
