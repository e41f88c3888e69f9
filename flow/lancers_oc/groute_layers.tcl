# Top global route layer adjustments

# Give the route stage more of the horizontal tracks
# The floorplan's adjustments (fastroute.tcl) steer placement. With signals on M2 to M7 only, the global route
# then kept 109 to 137 edges over by one track each, after 25 to 45 extra iterations, in the channel between
# bank 3 and the collector's south-west corner, where the staging data, bank 3's read bus and the dispatch bus's
# output buffers meet (runs lancers_oc-13 and lancers_oc-14). The route stage keeps 20% of M2 to M5 and 10% of
# M6 instead, about 6% more capacity.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
