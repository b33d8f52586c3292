# ============================================================================
# detail_route.tcl  Routing layers of the fabric top for detailed routing
# ============================================================================

# grt_layers.tcl hands the global router M8 without capacity, so that M7
# keeps its tracks over the tiles; the guides stop at M7 (global_route.tcl
# checks it). The detailed router takes its layers from the same setting,
# so M7 is its top layer again: M8 and M9 carry power.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
