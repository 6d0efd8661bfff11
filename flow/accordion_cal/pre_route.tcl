source flow/accordion_cal/legalize_limit.tcl

# LAYER ADJUSTMENTS
# The lanes and SRAMs block Metal1 to Metal5 under them, so the top's nets share the strip north of the
# lanes and the channels. Metal2 keeps 60% of its tracks, as in the lane: with the floorplan's 35% the
# strip did not route (3,548 overflowed edges after two rounds, run top_r1). Once the lanes' and SRAMs'
# crossings were gone, the rest of the overflow lay on the horizontal layers in the strip, one or two
# tracks short on each edge where the whole stream passes the ring's west end (437 of 679, probe of
# run top_r12), so Metal3 keeps 85% and Metal5 all of its tracks. With 80% and 95%, run top_r14 ended
# one track short on six edges in the gap and at the region's west edge, and the stock stage's
# incremental routes after it stop on any overflow (GRT-0116).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# SUPPLY TAPS AND SPINES
source flow/accordion_cal/supply_taps.tcl
source flow/accordion_cal/supply_spines.tcl

# CELLS BESIDE THE LANES
source flow/accordion_cal/channel_cells.tcl
lift_channel_cells

# CELLS OFF THE ROWS AND BUFFERS ON CLAMP INPUTS
source flow/accordion_cal/domains.tcl
return_off_row_cells
set ::clamp_by_gate 1
adopt_eq_cells 1

# THE LANES' SIDE EDGES
source flow/accordion_cal/lane_edges.tcl

# DIODES AT THE LANES' PINS
source flow/accordion_cal/lane_antennas.tcl
