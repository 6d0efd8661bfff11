set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# Read at the floorplan, and so by routability-driven global placement. Global routing sets its own
# in flow/accordion_cal/pre_route.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
