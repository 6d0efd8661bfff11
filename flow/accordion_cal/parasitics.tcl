# LAYER CAPACITANCE FITTED TO SIGN-OFF'S EXTRACTION
# The kit gives Metal5 0.086 fF/um, but sign-off's extraction of top_s7's routes gives 0.233 fF/um, and
# Metal5 carries the most of the top's long wires (816 of 2,003 mm on the 5,608 nets with 100 um of wire
# or more). The repair on global routes therefore saw 60 to 75% of the capacitance of the nets that it
# estimated at 60 fF or more, and a route that read +0.03 ns there was 0.93 ns short after detailed
# routing. Metal3 and Metal5 take the
# fitted values (scripts/parasitics/layer_fit.py on top_s7's 6_final.def and typical SPEF, run top_s7),
# and the placement estimate takes the length-weighted mean of the fit. Metal2 and Metal4 keep the kit's
# larger figures.
# The flow sources this file inside a procedure (load_design), so the settings are global.
set ::layer_capacitance {Metal3 2.001E-04 Metal5 2.329E-04}
set ::signal_wire_capacitance 1.998E-04
source flow/cal_lane/parasitics.tcl
