# Clock patch of a routed top (make clock-patch-top): each clock buffer named in PATCH_CLOCK_BUFFERS is
# taken out, its loads go onto its input net, that net is routed again as the ECO routes its changed
# nets (eco.tcl), and the freed sites are filled.
# Written for top_t14c_eco2p, where sign-off's clocks group read the port-register skew of clk_adc at
# 0.50223 ns against 0.5 ns at slow: u_ctrl_regs/lane_word_q[69], the register behind scan_out[18],
# hangs alone at the end of a balance chain (clock_leaf_38301, u_ctrl_regs/max_length7441,
# u_ctrl_regs/clock_leaf_58303), whose last buffer adds about 0.09 ns.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PATCH_ODB)
source flow/accordion_cal/domains.tcl
set block [ord::get_db_block]

set changed {}
foreach name $::env(PATCH_CLOCK_BUFFERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 840 "no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        utl::error FLW 841 "$name is $master, not a buffer"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] ne "CLOCK" || [llength [$out_net getBTerms]]} {
        utl::error FLW 842 "$name does not stand between two clock nets inside the block"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
    }
    lappend changed $in_net
    utl::info FLW 843 "$name ($master) taken out; [llength $loads] loads go onto [$in_net getName]"
}

# FILL AND SUPPLY, as in the ECO.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
connect_eq_supply

# ROUTE, as the ECO routes its changed nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
foreach net $changed {
    grt::add_net_to_route $net
}
global_route -congestion_iterations 5 -allow_congestion -verbose
set drc_report $::env(REPORTS_DIR)/6_patch_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![design_is_routed -verbose]} {
    utl::error FLW 844 "the clock patch left nets unrouted"
}
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [read $stream]
    close $stream
    if {[regexp {violation} $markers]} {
        utl::error FLW 845 "the clock patch's detailed route left violations, see $drc_report"
    }
}

write_db $::env(PATCH_OUT)/6_1_fill.odb
