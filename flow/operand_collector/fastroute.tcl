# Collector global routing layers

# Layer adjustments
# About 1,540 wires cross the collector from the read windows in the west to the dispatch pins in the east. With
# the stock 25% on every layer, global routing left 382 overflows on M2, M4 and M6 where they pass the east end
# of the read windows, while M5 was 38% used. The horizontal layers above the cells keep 10%. M2 keeps 20%: with
# the crossing strip thinned in placement, the route after the clock tree still left 5 overflows there at 25% (2
# on M2, 3 on M4, x 82 to 88 um, run operand_collector-15).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10

# Routing layers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
