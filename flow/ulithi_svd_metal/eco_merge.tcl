# ------------------------------------------------------------------------------
# eco_merge.tcl
# Database of an ECO stage from its routed DEF
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_to $::env(ECO_TO)

# The layout tool reads its own database but takes a DEF as the design's
# wires after routing, so the stage's database is the routed DEF read anew
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$eco_to.def
if {![design_is_routed]} {
    error "eco_merge: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/$eco_to.odb
write_verilog $::env(RESULTS_DIR)/$eco_to.v
