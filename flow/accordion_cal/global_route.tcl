# SRAM INPUT SLEW
# The lane's rule serves the top's two SRAMs as well: each driver of an SRAM input whose limit lies above
# 0.4 ns takes the next drive strength, since repair holds a macro pin to its limit without the margin.
source flow/cal_lane/global_route.tcl
