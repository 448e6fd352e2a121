# ------------------------------------------------------------------------------
# eco_layers.tcl
# Routing layers of an ECO's changed nets
# ------------------------------------------------------------------------------

# Sourced by flow/ulithi_svd_metal/eco_route.tcl with eco_nets (the changed
# nets) and eco_layers (a range such as M2-M4). OpenROAD bounds the routing
# layers of the whole design alone, which the fixed nets' pins on M5 and
# above refuse (GRT-0029), so the layout tool's own per-net command is used.
# The stage's own comparison then checks the layers that each net got.
set_net_routing -layers $eco_layers $eco_nets
