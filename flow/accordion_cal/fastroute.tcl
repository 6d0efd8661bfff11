set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The lanes and SRAMs block Metal1 to Metal5 under them, so the top's nets share the strip north of the
# lanes and the channels. Metal2 is held to 60% and Metal3 to 70% of their tracks, as in the lane: at
# 35% and 50% the strip did not route without overflow (30 extra iterations, run top_r1).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
