# ECO ON THE ROUTED TOP: LAST SESSION
# Routes any net left without a wire, checks antennas, fills and writes the ECO's result (6_1_fill.odb),
# then extracts it as sign-off does, on the database of the last session before it (ECO_ODB).
source flow/accordion_cal/eco_lib.tcl
set ::clamp_by_gate 1
set ::adopt_eq_chains 1
# The cells that stood after the first legalization (eco.tcl): those added since, by the antenna rounds,
# join the fence's group where they stand inside it.
set stream [open $::env(ECO_OUT)/6_0_eco_cells.txt]
set cells_after [dict create]
foreach name [split [string trim [read $stream]] \n] {
    dict set cells_after $name 1
}
close $stream
if {[dict size $cells_after] == 0} {
    utl::error FLW 944 "no cells listed in $::env(ECO_OUT)/6_0_eco_cells.txt"
}

# NETS WITHOUT A WIRE
# Both ECOs of b39f1ce's routes (top_s10 and top_t9) stopped on FLW 959 after the second antenna round,
# with no routing violation left. A net that the rounds left without any wire is routed once more here,
# and the check below names every net that is still not routed.
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend bare $net
}
if {[llength $bare]} {
    utl::warn FLW 819 "[llength $bare] nets have no wire after the ECO's routes, routed again:\
        [lrange [lmap net $bare {$net getName}] 0 9]"
    foreach net $bare {
        grt::add_net_to_route $net
    }
    route_threads
    zero_adjustments
    global_route -congestion_iterations 5 -allow_congestion -verbose
    file delete $drc_report
    route_eco {*}$route_args
    reroute_marker_nets $drc_report $route_args "nets without a wire"
}

# ANTENNAS
# No repair here beyond the diode rounds above: each round costs another whole detailed route. The
# flow's route stage also repairs antennas only at global route, and r13 itself leaves 34 nets in
# check_antennas.
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
utl::info FLW 964 "[llength [marker_nets $drc_report]] nets left in routing violations"
if {![design_is_routed -verbose]} {
    utl::error FLW 959 "the ECO left nets unrouted"
}
restore_adjustments

# FILL AND SUPPLY
join_fence_cells [lmap name [dict keys [cell_states]] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]
filler_placement $::env(FILL_CELLS)
check_placement
# Fill inside the fence takes VDD_EQ in the final report's hook (region_supply.tcl), as in the flow.
global_connect
connect_eq_supply
# TopMetal1 gaps between supply shapes of one net (flow/accordion_cal/tm1_gaps.tcl), for routes made
# before the route stage closed them.
source flow/accordion_cal/tm1_gaps.tcl
close_tm1_gaps

write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_OUT)/6_1_fill.sdc
lap "fill"

# TIMING AFTER THE ECO
# The routed result is extracted as sign-off extracts it (extract_corners).
extract_corners 6_eco
report_corner_slacks "after the ECO"
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 3
lap "extraction"
