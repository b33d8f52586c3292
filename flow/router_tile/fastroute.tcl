# ============================================================================
# fastroute.tcl  Global-route layers and capacity of the router tile
# ============================================================================
# The platform reserves 25% of every layer. M2 is the cells' pin-access
# layer, where most detailed-routing misses of r12 lay: it keeps half its
# tracks free, M3 a third, and the upper layers take the rest.

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
