# ============================================================================
# grt_layers.tcl  Global routing layers of the fabric top level
# ============================================================================

# Signals route on M2 to M7 and clocks on M4 to M7; M8 and M9 carry power.
# The global router counts no capacity over a macro on the top routing
# layer it is given, so with M7 as the top layer no wire crossed a tile:
# every net between the strips, the channels and the west column went
# round the tiles through the 10 um channels (r30: 1.1 mm of M7 in the
# whole top, none over a tile, and each strip's clock feed 190 um long on
# M4 and M5 against 108 um straight across its tile). M8 is therefore
# given to the global router with no capacity, which leaves M7 as an
# ordinary layer over the tiles (1.03 million tracks' worth against 0.42
# million on 4_cts of r29, 8-net trial), and the detailed router keeps
# to M7 (flow/noc_fabric/global_route.tcl checks that no guide reaches M8).
# The adjustments follow the layer range: one set before it, for a layer
# outside the range then, is dropped (M8 kept its whole capacity).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
