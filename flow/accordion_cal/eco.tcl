# ECO ON THE ROUTED TOP: REPAIR, LEGALIZATION AND FIRST ROUTE
# The first session of the ECO (mk/top_eco.mk): antenna diodes, electrical, clock, setup and hold repair
# with sign-off's parasitics, legalization of the new and changed cells on one thread, then the route of
# the changed nets. Writes 6_0_eco_route1.odb for the further antenna rounds (eco_round.tcl) and the
# last session (eco_finish.tcl).
source flow/accordion_cal/eco_lib.tcl

# EXTRACTED PARASITICS
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef
}
report_parasitic_annotation
report_corner_slacks "before the ECO"
lap "loading"

# STATE BEFORE THE ECO
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins $cells_before]
set ::eco_cells_taken_out 0

# ECO_ANTENNA_DIODES=1 adds a diode at each pin where the routed nets break an antenna rule.
if {[info exists ::env(ECO_ANTENNA_DIODES)] && $::env(ECO_ANTENNA_DIODES)} {
    add_antenna_diodes $::env(REPORTS_DIR)/6_eco_antennas_before.log
    lap "antenna diodes"
}

# ELECTRICAL REPAIR
# Nets that repair changes are estimated from their placement, the others keep their extracted
# parasitics. With the source left unset, repair took every changed net to have no wire at all (EST-0027).
est::set_parasitics_src placement
# ECO_SCOPE=clock makes only the clock edits below (clock root twins and the port registers' balance),
# so that few nets are routed again; ECO_SCOPE=electrical adds electrical and hold repair but no setup
# repair; ECO_SCOPE=all (the default) repairs all three. ECO_SCOPE=sizing makes the clock edits and
# setup repair by cell sizing alone, with no buffer added, removed or cloned and no
# electrical or hold repair: each net keeps its routed topology, so that the repair reads the extracted
# wires of the nets that it does not resize (see below).
set ::eco_scope [expr {[info exists ::env(ECO_SCOPE)] && $::env(ECO_SCOPE) ne "" ? $::env(ECO_SCOPE) : "all"}]
if {$::eco_scope ni {clock sizing electrical all}} {
    utl::error FLW 966 "ECO_SCOPE is $::eco_scope, not one of clock, sizing, electrical or all"
}
set ::eco_repair [expr {$::eco_scope in {electrical all}}]
utl::info FLW 967 "ECO scope: $::eco_scope"
# ECO_FANOUT_TREES=0 keeps the chains: on top_t12's route the trees' leaf buffers went into the pin-dense
# spot south of the coefficient table, where the ECO's detailed route then stalled.
set fanout_trees [expr {![info exists ::env(ECO_FANOUT_TREES)] || $::env(ECO_FANOUT_TREES)}]
if {$::eco_scope eq "all" && $fanout_trees} {
    source flow/accordion_cal/fanout_trees.tcl
    rebuild_chained_fanout 32 160 4 0.2
}
# Buffers that electrical and setup repair add drive at least sg13g2_buf_4: the nets that they drive are
# new, and estimated from their placement, which reads less wire than the route then gives. On top_s18
# the ECO's estimate read the path from u_lane0's cal_power_valid met (+0.101 ns), and sign-off read
# -0.754 ns behind fanout9171, an sg13g2_buf_1 that electrical repair had put at the end of the
# net's buffer chain, on 258 fF routed with a slew of 1.63 ns. The delay cells are barred there too:
# with only the two weakest buffers barred, electrical repair took sg13g2_dlygate4sd3_1 as its buffer
# (wire9021 and wire9022, 1.27 and 1.58 ns each on the reset's recovery path to u_chop_gen3, -1.392 ns
# on the estimate; probe x_probe1 on the route of make signoff of d7df9df). Hold repair keeps every delay
# cell and buffer.
set weak_buffers [lmap cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} \
    {expr {$cell in $::env(DONT_USE_CELLS) ? [continue] : $cell}}]
proc repair_with_strong_buffers {command} {
    set_dont_use $::weak_buffers
    uplevel 1 $command
    unset_dont_use $::weak_buffers
}
if {$::eco_repair} {
    repair_with_strong_buffers repair_design_helper
}
lap "repair_design"

# CLOCK ROOT FANOUT
source flow/accordion_cal/port_clock.tcl
split_clock_roots

# PORT REGISTERS' CLOCK
# Measured here with the extracted parasitics: on global routes the chop branch read 0.23 ns early and
# after extraction 1.0 ns (runs top_r15b and top_r14b).
set ::port_clock_buffers 0
balance_port_clocks eco_port_clock

# TIMING REPAIR
# Hold keeps 0.03 ns against extracted wires, less than the tree's 0.05 against estimates.
set setup_margin $::env(SETUP_SLACK_MARGIN)
# Setup repair strung up to 30 single-drive buffers in series on top_r17c's paths into u_eq_core's
# slope_q (-1.407 ns estimated, -3.789 ns after routing): as after the tree (flow/accordion_cal/clock.tcl),
# the chains are taken out and repair runs again without buffering. Only the chains that this repair
# made go: taking out every chain (466 buffers, most from the route stage) left -2.167 ns after routing
# on top_r17d.
if {$::eco_scope eq "all"} {
    source flow/accordion_cal/rebuffer_chains.tcl
    repair_with_strong_buffers {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose}
    remove_rebuffer_chains $cells_before
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
    lap "setup repair"
}
# On top_t14c's ECO (all), repair read +0.101 ns at slow with the changed nets estimated from their
# placement, and sign-off read -0.788 ns on the extracted result at u_gain_ref2/cal_ref[0], behind a
# fanout buffer that electrical repair had added (fanout9171, sg13g2_buf_1 at 233 fF, 1.47 ns slew).
# A second round on that result with ECO_SCOPE=sizing starts from sign-off's extraction of it. Its one
# run (top_t14c_eco3, on top_t14c_eco2 at -0.142 ns) sized four cells up for an estimate of -0.146 ns,
# and stopped in the check after legalization (DPL-0033): a resized cell that legalization had moved
# over 100 um took its old master and place back (revert_far_resizes), where wire7619 overlapped
# u_rst_adc_sync/u_sync/q. Neither the sizing nor that overlap has been taken further.
if {$::eco_scope eq "sizing"} {
    # Without a repair_design in the session, sizing stopped on its first move with a segmentation fault
    # in the global router's dirty-net list (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster,
    # second try of top_t14c_eco3). With no margins it repairs nothing here: the routed input has no
    # slew, load or fanout violation (FLW 952 above).
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    # Pin swaps stay out: the first try of top_t14c_eco3 stopped with a segmentation fault in
    # SwapPinsMove (grt::GlobalRouter::addDirtyNet from dbITerm::disconnect) on its first endpoint.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -skip_pin_swap -verbose
    lap "setup repair by sizing"
}
if {$::eco_repair} {
    repair_timing -hold -hold_margin 0.03 -setup_margin $setup_margin -verbose
    lap "hold repair"
    # Hold repair can leave a buffer over the fanout limit (u_gain_ref/hold9085 drove 9 pins against 8
    # on the top that make signoff built from a clean checkout at 5f517a8), so electrical repair runs
    # once more.
    repair_with_strong_buffers repair_design_helper
    lap "repair_design after hold repair"
}
report_corner_slacks "after repair, changed nets estimated"

# PORTS WITHOUT A BUFFER
# Repair can take out the buffer or delay cell that stood between a port and logic.
source flow/accordion_cal/port_buffers.tcl
buffer_bare_outputs
buffer_bare_inputs
name_port_nets

# VDD_EQ MEMBERSHIP
set cells_repaired [cell_states]
set new_cells [lmap name [dict keys $cells_repaired] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]
set ::clamp_by_gate 1
set ::adopt_eq_chains 1
join_fence_cells $new_cells
adopt_eq_cells 1
place_outside_fence $new_cells

# LEGALIZATION OF NEW AND CHANGED CELLS
# Legalization leaves group cells that repair put into the keep-out beside the ring where they are;
# those go back into the fence and are legalized again.
legalize_changed $cells_before
set reverted [revert_far_resizes $cells_before 100]
if {[llength $reverted]} {
    legalize_changed $cells_before $reverted
}
# Off-row cells are looked for after the last legalization, and go back further below the ring each
# time: after the reverted cells' legalization, two repair buffers of u_eq_core stood off the rows, and
# after one return six rows below the ring still did (DPL-0033 in check_placement, first two tries of
# top_r17c).
foreach rows_below {6 12 18} {
    if {![llength [off_row_cells]]} {
        break
    }
    return_off_row_cells $rows_below
    legalize_changed $cells_before $reverted
}
# A cell that stood outside the fence before the ECO and stands outside it again, but was adopted on the
# way, leaves the group.
set group [[ord::get_db_block] findGroup VDD_EQ]
set fence [lindex [[$group getRegion] getBoundaries] 0]
foreach inst [$group getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        lassign [dict get $cells_before [$inst getName]] master x y
        if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
            release_outside_fence $inst
        }
    }
}
check_placement -verbose

set cells_after [cell_states]
set added 0
set resized 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
utl::info FLW 957 "ECO cells: $added added, $resized resized, $removed removed\
    ($::eco_cells_taken_out new buffers and diodes taken out again for want of a site)"
lap "legalization"

# WIRES OF CHANGED NETS
set changed {}
dict for {name pins} [net_pins $cells_after] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 958 "[llength $changed] nets changed pins and are routed again"

# GLOBAL ROUTE OF THE CHANGED NETS
# Only the changed nets are routed. The router takes the wires of all others as obstructions (Metal2
# kept 139,000 of its 267,000 edges on top_r12c), so the layer adjustments go to 0. Five rounds leave
# some overflow for detailed routing to clear (r13x: 658 edges, 980,000 um of guides for 1,919 nets).
# The flow's 30 rounds sent nets round the lanes on top_r12c (up to 2.9 mm, setup -10.8 ns after
# extraction), and 30 rounds with the worst 30% of nets kept direct still gave 1,520,000 um and more
# violations in the first detailed pass (r13y). -start_incremental is no help: started ahead of repair,
# repair_timing stopped with GRT-0703 on r13, and with the changed nets' wires destroyed before
# -end_incremental their tracks stayed taken (88 nets across the lanes on top_r12c).
route_threads
zero_adjustments
foreach net $changed {
    grt::add_net_to_route $net
}
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
lap "global route"

# DETAILED ROUTE
# Every detailed route of the ECO sweeps the whole die three times before it touches an old wire (11,
# 5 and 4 minutes on r13x). Routing stops after the ninth iteration: on r13x the violations fell to
# 29,359, 4,319, 3,826, 792, 332, 158, 91, 78 and 78, and the stubborn-tile iteration after them had
# done 40% of its tiles in 11 minutes. The nets in the violations left then lose their wires and are
# routed again along their guides. That pass is slow to pay off: on r13w its 77 nets turned 92
# violations into 2,258, 377, 306, 202 and 146 over five iterations (14 minutes). Stopping after the
# seventh iteration did not help either (r13v, 67 violations, then over 12 minutes in one guide-tile
# iteration).
file delete $drc_report
route_eco {*}$route_args
lap "detailed route"

# NETS LEFT IN VIOLATIONS
for {set pass 1} {$pass <= 2} {incr pass} {
    if {![reroute_marker_nets $drc_report $route_args "pass $pass"]} {
        break
    }
    lap "detailed route, pass $pass"
}
# The first route's result goes to the next session (eco_round.tcl or eco_finish.tcl), with the names
# of the cells that stand after the first legalization, which eco_finish.tcl joins to the fence's group
# only where they are new since.
restore_adjustments
write_db $::env(ECO_OUT)/6_0_eco_route1.odb
set stream [open $::env(ECO_OUT)/6_0_eco_cells.txt w]
puts $stream [join [lsort [dict keys $cells_after]] \n]
close $stream
lap "first route written"


