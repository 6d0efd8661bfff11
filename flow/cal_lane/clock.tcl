# SCAN ENABLE TREE
# Both modes hold scan_en and scan_mode constant, so repair leaves their fanout of some 1,660 pins alone.
# The case analysis is lifted while repair_design builds their trees, and the constraints read below
# restore it.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design_helper

# Port budgets follow the built tree, so the constraints are read again once it stands, and once more
# after the SRAM clock lead.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

source flow/cal_lane/clock_lead.tcl
read_sdc $::env(LANE_SDC)
source flow/cal_lane/sram_drivers.tcl
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
