# ------------------------------------------------------------------------------
# eco_route.tcl
# Changed nets routed around fixed wires
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The router's incremental mode moves the wires of neighbouring nets to make
# way, dont-touch nets included, so this session reads a copy of the edited
# design in which every other net's wires are FIXED (eco_def.py hold). Only
# the changed nets are routed, on ECO_LAYERS.
set eco_to     $::env(ECO_TO)
set eco_layers $::env(ECO_LAYERS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/${eco_to}_held.def
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_nets {}
set fh [open $::env(RESULTS_DIR)/$eco_to.nets]
while {[gets $fh line] >= 0} {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend eco_nets $line
    }
}
close $fh

# The layers of the changed nets are bounded by a hook of the layout tool's
source $::env(ECO_LAYERS_TCL)

global_route
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -verbose 1
if {[file exists $::env(REPORTS_DIR)/${eco_to}_drc.rpt] && [file size $::env(REPORTS_DIR)/${eco_to}_drc.rpt] > 0} {
    error "eco_route: the router left violations, see $::env(REPORTS_DIR)/${eco_to}_drc.rpt"
}
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
write_def $::env(RESULTS_DIR)/${eco_to}_routed.def
