# Top global route layer adjustments

# Give the route stage more of the horizontal tracks
# The floorplan's adjustments (fastroute.tcl) steer placement. With signals on M2 to M7 only, the global route
# then kept 109 to 137 edges over by one track each, after 25 to 45 extra iterations, in the channel between
# bank 3 and the collector's south-west corner, where the staging data, bank 3's read bus and the dispatch bus's
# output buffers meet (runs lancers_oc-13 and lancers_oc-14). The route stage keeps 20% of M2 to M5 and 10% of
# M6 instead, about 6% more capacity.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6 0.10

# Keep every M7 track
# The collector's pins are all on its south edge and its abstract blocks M1 to M6, so the top's nets from the
# north banks cross it on M7 alone, in straight wires with no via over the block (1,002 nets have pins north
# and south of it and every pin within its width). With 10% of M7 kept for vias, the repair's incremental
# route stopped with congestion over the collector (run lancers_oc-23), and with none it routed (run
# lancers_oc-24). M7 is a fifth used elsewhere. A region adjustment that kept the 10% outside the collector
# gave M7 eleven times its tracks in the router's resource count, so it is not used.
set_global_routing_layer_adjustment M7 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
