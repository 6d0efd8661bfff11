# Lane pins before placement. Every pin of the abstract that the top was first placed with stays where that
# abstract has it (pin_positions.tcl, generated from it). cal_busy came after that abstract, so it is placed
# here, on the north edge with the other ports to the top, on the free Metal4 track just west of the
# cal_power pins.
source flow/cal_lane/pin_positions.tcl
place_pin -pin_name {cal_busy} -layer Metal4 -location {458.4 1012.68} -pin_size {0.2 0.72} -force_to_die_boundary
