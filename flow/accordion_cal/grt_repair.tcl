# REPAIR ON GLOBAL ROUTES
# Nets between the lanes' north pins share the narrow gap below the region, and the router takes many of
# them up through the region and back: u_gain_ref's cal_ref[46] net was estimated at 262 fF after the
# tree and came out of detailed routing at 6,144 um and 1,373 fF (run top_r13). Repair is run again here
# on the global routes, and the stock incremental repair is not used, because its buffers would not join
# the VDD_EQ group before legalization. Setup keeps a wider margin than after the tree, since the detailed
# routes were still longer than the global ones in that run (worst setup -1.78 ns on global routes,
# -2.48 ns at sign-off).
source flow/accordion_cal/domains.tcl
source flow/accordion_cal/spread_hotspots.tcl
set ::clamp_by_gate 1

# Legalization leaves group cells that repair put into the keep-out beside the ring off the rows
# (DPL-0033 in the check after it, run top_r14); they go back into the fence and are legalized again.
proc legalize_route_cells {} {
    detailed_placement
    if {[llength [off_row_cells]]} {
        return_off_row_cells
        detailed_placement
    }
}

proc report_route_slack {stage} {
    utl::info FLW 962 [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d load violations" $stage \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# After the clock and port edits of run top_r20c, which inserted no buffer, repair stopped on the
# parasitics estimate (EST-0104) with no overflow left, and again after the whole design was routed anew.
# An estimate from placement ahead of the one from the global routes cleared it.
proc repair_on_estimate {args} {
    if {![catch {uplevel 1 $args} message]} {
        return
    }
    if {![string match *EST-0104* $message]} {
        error $message
    }
    utl::warn FLW 994 "repair stopped on the parasitics estimate ($message); estimated again"
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    uplevel 1 $args
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
report_route_slack "global route"

# CLOCK AND PORT EDITS
# Measured on the global routes. The new cells are legalized and routed before repair: left where they
# were made, on no site, the pin access of the first incremental route crashed (signal 11 in
# updateDirtyPAData, first try of run top_r15b).
source flow/accordion_cal/port_clock.tcl
source flow/accordion_cal/port_buffers.tcl
global_route -start_incremental
set ::port_clock_buffers 0
# Late branches are only measured here; the ECO advances them (port_clock.tcl).
balance_port_clocks port_clock 0 0
# A clock root over the fanout limit gets a twin for half its loads (the clk_cfg root drove 16, run
# top_r14b).
split_clock_roots
# A port that meets logic without a buffer gets one (also done before global routing).
buffer_bare_outputs
buffer_bare_inputs
legalize_route_cells
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_edits.rpt
estimate_parasitics -global_routing
report_route_slack "after clock and port edits"

# ELECTRICAL
# As in the stock stage, the incremental route starts after repair: started before it, repair stopped on
# the parasitics estimate (EST-0104).
repair_on_estimate repair_design_helper
global_route -start_incremental
adopt_eq_cells 1
legalize_route_cells
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
if {![grt::have_routes]} {
    utl::error FLW 963 "no global routes left after repair"
}
estimate_parasitics -global_routing
report_route_slack "after electrical repair"

# SETUP AND HOLD
repair_on_estimate repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose
# Hold repair keeps no setup margin: with the setup margin of 0.3 ns it inserted nothing on paths that
# already missed that margin (RSZ-0064, run top_r14).
repair_on_estimate repair_timing -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
if {[info exists ::env(GRT_REPAIR_REROUTE)] && $::env(GRT_REPAIR_REROUTE)} {
    # Every net routed again, so that the repaired nets share the overflowed edges with the others
    # instead of going round them.
    adopt_eq_cells 1
    legalize_route_cells
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
} else {
    global_route -start_incremental
    adopt_eq_cells 1
    legalize_route_cells
    # The repairs fill the pin-dense spots that pre_route.tcl spread out again: on top_s11 the route
    # stage ended with 823 cells outside the fence in 14 bins of 25 um over 0.22 signal pins per um2
    # (0 after the spread before routing), south of the coefficient table's east end (x 625 to 775 um,
    # y 1,075 to 1,275 um), and detailed routing held 226 violations there after 13 iterations. They
    # are spread once more before the routes are finished.
    spread_dense_bins 25 0.22
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
}
estimate_parasitics -global_routing
report_route_slack "after timing repair"

# ANTENNAS
# No antenna repair here: with overflowed edges left, the global routes were gone after the stock
# stage's antenna round (EST-0005, second try of run top_r14), and repair_design stopped on the
# parasitics estimate after it (EST-0104, third try). The lanes' pins carry their diodes from
# pre_route.tcl, and the rest goes to sign-off's antenna check.
if {[info exists ::env(GRT_ANTENNA_JUMPERS)] && $::env(GRT_ANTENNA_JUMPERS) > 0} {
    # Jumpers only: they move a net's wire up a layer near the gate and add no cell, so nothing needs
    # a site or a supply domain.
    repair_antennas -jumper_only -allow_congestion -iterations $::env(GRT_ANTENNA_JUMPERS) -ratio_margin 10
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log
if {![grt::have_routes]} {
    utl::error FLW 963 "no global routes left after repair"
}

# GUIDES FOR DETAILED ROUTING
write_guides $::env(RESULTS_DIR)/route.guide
