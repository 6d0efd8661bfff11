# FURTHER ANTENNA ROUND
# One session for each further round, ECO_ROUND = 2 to ECO_ANTENNA_ROUNDS (mk/top_eco.mk), on the
# database of the session before it (ECO_ODB). It writes 6_0_eco_roundN.odb, or nothing where the round
# finds nothing to change.
# Each round's legalization runs in a session of its own on one thread, before its routes: in one session
# after the seven-thread route of the first, the first round's legalization left different cells without
# a site in two runs on the same input (top_s18_eco_d), while the first legalization, in a session on
# one thread, repeated exactly.
source flow/accordion_cal/eco_lib.tcl
set ::clamp_by_gate 1
set ::adopt_eq_chains 1
set ::diodes_dropped 0
set round $::env(ECO_ROUND)

# The nets that the ECO routes again can break an antenna rule where they did not before: on top_r17g
# 23 of the 26 nets left after the first round were new. ECO_ANTENNA_ROUNDS=N (1 unless given) adds
# diodes N-1 more times at the pins that check_antennas names on the routed result, and a buffer at each
# driver over its load limit on the extracted routes (buffer_overloaded_drivers), legalizes them with
# every other cell held, and routes the nets whose pins changed again. Each round costs a detailed route.
set round_states [cell_states]
set round_pins [net_pins $round_states]
set buffered [buffer_overloaded_drivers $::env(REPORTS_DIR)/6_eco_loads_round$round.log]
if {![add_antenna_diodes $::env(REPORTS_DIR)/6_eco_antennas_round$round.log] && !$buffered} {
    # Nothing to change: no database is written, and make goes on to the last session.
    utl::info FLW 943 "antenna round $round: no diode or load buffer to add, the rounds end here"
    exit
}
legalize_changed $round_states {} 1
foreach rows_below {6 12 18} {
    if {![llength [off_row_cells]]} {
        break
    }
    return_off_row_cells $rows_below
    legalize_changed $round_states {} 1
}
check_placement -verbose
set round_nets {}
dict for {name pins} [net_pins [cell_states]] {
    if {[dict exists $round_pins $name] && [dict get $round_pins $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    lappend round_nets $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
}
utl::info FLW 984 "antenna round $round: [llength $round_nets] nets changed pins and are routed again,\
    $::diodes_dropped diodes removed for want of a site in this round"
route_threads
zero_adjustments
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round$round.rpt
file delete $drc_report
route_eco {*}$route_args
reroute_marker_nets $drc_report $route_args "antenna round $round"
restore_adjustments
write_db $::env(ECO_OUT)/6_0_eco_round$round.odb
lap "antenna round $round"
