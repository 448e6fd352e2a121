# ------------------------------------------------------------------------------
# views.tcl
# Top abstract, timing view, netlist and SPEF
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# Each session loads one corner. With several loaded, the fast view can take
# the slow corner's clock-to-output arcs, which hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
    error "views: one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set views $::env(TOP_VIEWS)
file mkdir $views
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ulithi_svd_$view_corner.spef
read_spef -corner $view_corner $views/ulithi_svd_$view_corner.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The view's constraints have no port drivers, derates or uncertainty, since
# the top applies its own to every arc of the view. A driving cell on the
# clock port would add its delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $view_corner -library_name ulithi_svd_$view_corner -cell_name ulithi_svd \
    $views/ulithi_svd_$view_corner.lib

report_clock_latency -corner $view_corner -digits 1 > $views/ulithi_svd_${view_corner}_latency.txt

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# Both follow the layout alone, so the slow corner's session writes them
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ulithi_svd.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/ulithi_svd.v
}
