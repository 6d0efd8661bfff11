# LAYER ADJUSTMENTS
# The lanes and SRAMs block Metal1 to Metal5 under them, so the top's nets share the strip north of the
# lanes and the channels. Metal2 keeps 60% and Metal3 70% of their tracks, as in the lane: with the
# floorplan's 35% and 50% the strip did not route (3,548 overflowed edges after two rounds, run top_r1).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SUPPLY TAPS
source flow/accordion_cal/supply_taps.tcl

# CELLS BESIDE THE LANES
source flow/accordion_cal/channel_cells.tcl
lift_channel_cells

# CELLS OFF THE ROWS
source flow/accordion_cal/domains.tcl
return_off_row_cells

# DIODES AT THE LANES' PINS
source flow/accordion_cal/lane_antennas.tcl
