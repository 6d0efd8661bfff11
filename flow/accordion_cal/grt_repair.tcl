# REPAIR ON GLOBAL ROUTES
# Nets between the lanes' north pins share the narrow gap below the region, and the router takes many of
# them up through the region and back: u_gain_ref's cal_ref[46] net was estimated at 262 fF after the
# tree and came out of detailed routing at 6,144 um and 1,373 fF (run top_r13). Repair is run again here
# on the global routes, and the stock incremental repair is not used, because its buffers would not join
# the VDD_EQ group before legalization. Setup keeps a wider margin than after the tree, since the detailed
# routes were still longer than the global ones in that run (worst setup -1.78 ns on global routes,
# -2.48 ns at sign-off).
source flow/accordion_cal/domains.tcl
source flow/accordion_cal/rebuffer_chains.tcl
set ::clamp_by_gate 1

proc report_route_slack {stage} {
    utl::info FLW 962 [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d load violations" $stage \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
report_route_slack "global route"

# ELECTRICAL
global_route -start_incremental
repair_design_helper
adopt_eq_cells 1
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_route_slack "after electrical repair"

# SETUP AND HOLD
global_route -start_incremental
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -skip_buffering -verbose
repair_timing -hold -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
adopt_eq_cells 1
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_route_slack "after timing repair"

# ANTENNAS OF THE CHANGED NETS
repair_antennas -iterations 1
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log

# GUIDES FOR DETAILED ROUTING
write_guides $::env(RESULTS_DIR)/route.guide
