# ------------------------------------------------------------------------------
# floorplan.tcl
# Release 1.4 top floorplan, with the revision tie cells kept
# ------------------------------------------------------------------------------

# The tie fanout repair that follows this hook replaces every tie cell with
# new ones beside its loads, and would remove the open tie-high cells
set revision_ties [get_cells -hierarchical u_apb_regs.u_metal_revision.*]
if {[llength $revision_ties] != 8} {
    error "floorplan: [llength $revision_ties] revision tie cells found, 8 expected"
}
set_dont_touch $revision_ties
foreach cell $revision_ties {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set_dont_touch $net
        }
    }
}
puts "floorplan: [llength $revision_ties] revision tie cells kept"

source $::env(TOP_FLOORPLAN_TCL)
