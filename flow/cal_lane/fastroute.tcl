set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# Metal2 is held to 60% and Metal3 to 70% of their tracks so that the cells' pin access keeps room and
# detailed routing does not crowd there. Metal5 then takes part of the long wires.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
