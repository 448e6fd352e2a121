# ------------------------------------------------------------------------------
# route.tcl
# Top routing layers and global route capacity
# ------------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. Over the slices only M7 is free.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# Capacity kept back for the detailed router. With the slice's 25% the strip
# kept 249 tracks of overflow on 228 gcell edges around the chase engine,
# although the layers are a tenth used and the edges had free tracks.
set_global_routing_layer_adjustment M2-M7 0.15
