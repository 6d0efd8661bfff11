# Clock patch of a routed top (make clock-patch-top): each clock buffer named in PATCH_CLOCK_BUFFERS is
# taken out and its loads go onto its input net; each register named in PATCH_CLOCK_DELAYS gets a buffer
# in front of its clock pin; the changed nets are routed again as the ECO routes its changed nets
# (eco.tcl), and the sites are filled.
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

# CLOCK DELAYS
# PATCH_CLOCK_DELAYS lists pairs of a register and a buffer master: the buffer goes between the
# register's clock net and its clock pin, next to the register, and delays that register's capture and
# launch alike. It is legalized with every other cell held where it stands.
set delays [expr {[info exists ::env(PATCH_CLOCK_DELAYS)] ? $::env(PATCH_CLOCK_DELAYS) : {}}]
if {[llength $delays] % 2} {
    utl::error FLW 851 "PATCH_CLOCK_DELAYS takes pairs of a register and a buffer master: $delays"
}
set added {}
foreach {name master_name} $delays {
    # A register is named as in the RTL (u_ctrl_regs/update_pending); the suffix that synthesis gives
    # its flop ($_DFF_PN0_ and the like) is found here, so that no dollar sign passes through make.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set found [lsearch -all -inline -glob [lmap other [$block getInsts] {$other getName}] "$name\$*"]
        if {[llength $found] == 1} {
            set inst [$block findInst [lindex $found 0]]
            set name [lindex $found 0]
        }
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![string match sg13g2_buf_* $master_name]} {
        utl::error FLW 852 "no register $name or no buffer master $master_name"
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
        utl::error FLW 853 "$name has no clock net on CLK"
    }
    set base [string map {/ _ $ _ [ _ ] _} $name]
    set net [odb::dbNet_create $block clock_delay_net_$base]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clock_delay_$base]
    $clock_pin disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setOrient [$inst getOrient]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend changed $clock_net $net
    if {[$clock_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$clock_net getWire]
    }
    utl::info FLW 854 "$name clocked through [$buffer getName] ($master_name) from [$clock_net getName]"
}
if {[llength $added]} {
    remove_fillers
    set held {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "PLACED" && $other ni $added} {
            $other setPlacementStatus LOCKED
            lappend held $other
        }
    }
    detailed_placement -max_displacement {40 40}
    foreach other $held {
        $other setPlacementStatus PLACED
    }
    foreach buffer $added {
        utl::info FLW 855 "[$buffer getName] legalized at [$buffer getLocation]"
    }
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
