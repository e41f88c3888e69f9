# Top global routing layers

# Layer adjustments
# Over the partitions the top has only M6 and M7, which carry long straight wires with few vias: the write bus,
# the read buses' jogs and the staging data on M6, the dispatch bus on M7, about 10 wires a micron over bank 3.
# They keep more of their tracks than the cell layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
