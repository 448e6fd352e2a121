# ------------------------------------------------------------------------------
# route.tcl
# Slice routing layers and global route capacity
# ------------------------------------------------------------------------------

# Signals on M2 to M6, clocks on M4 to M6
set_routing_layers -signal M2-M6
set_routing_layers -clock  M4-M6

# Capacity kept back for the detailed router
set_global_routing_layer_adjustment M2-M6 0.25
