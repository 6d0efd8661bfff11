proc middle {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A tree buffer at (x, y) between a net's driver and the given loads. It joins the driver's group, so
# that legalization keeps it on the driver's side of the VDD_EQ fence.
proc buffer_loads {loads x y name} {
    set group [[[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst] getGroup]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    if {$group ne "NULL"} {
        $group addInst [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    }
}

# CLOCK GATE OUTPUTS
# The kit's only clock gate is sg13g2_slgcp_1, and the tree builder can put the root buffer of a gated net
# far from its gate: u_cg_chop drove 171 fF to its root 1,400 um away in run top_r13, with 1.08 ns of
# slew at slow. A gate with a slow output gets a tree buffer beside it to drive the wire.
set block [ord::get_db_block]
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set output [sta::find_pin [$inst getName]/GCLK]
    set slew [get_property $output slew_max]
    if {$slew < 0.15} {
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    buffer_loads $loads {*}[middle $inst] clock_gate_[string map {/ _} [$inst getName]]
    utl::info FLW 970 [format "%s: output slew %.3f ns, tree buffer ahead of its %d loads" [$inst getName] $slew [llength $loads]]
}

# LONG CLOCK LEAVES
# The chop tree stands at the core's south-west corner, and some of its leaf nets reach registers of
# u_chop_gen2 1,000 um to the north (248 ps of slew at typical in sign-off of run top_r13). On a leaf net
# with a slow register pin, the loads over 250 um from the driver are taken in clusters of 250 um, and
# each cluster gets a tree buffer in its middle. Repeaters on the way would stand over the lanes, and
# legalization moved them back beside the driver.
set reach 250
estimate_parasitics -placement
set leaves {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] < 0.15} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ni [lmap leaf $leaves {get_full_name $leaf}]} {
        lappend leaves $net
    }
}
set split 0
foreach net $leaves {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [middle [$driver getInst]] x y
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [middle [[sta::sta_to_db_pin $pin] getInst]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
            lappend far [list $pin $load_x $load_y]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set cluster {}
        set rest {}
        foreach item $far {
            lassign $item pin load_x load_y
            if {abs($load_x - $first_x) + abs($load_y - $first_y) <= $reach} {
                lappend cluster $pin
            } else {
                lappend rest $item
            }
        }
        set far $rest
        set xs [lmap pin $cluster {lindex [middle [[sta::sta_to_db_pin $pin] getInst]] 0}]
        set ys [lmap pin $cluster {lindex [middle [[sta::sta_to_db_pin $pin] getInst]] 1}]
        buffer_loads $cluster [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] clock_leaf_$split
        utl::info FLW 972 "[get_full_name $net]: tree buffer ahead of [llength $cluster] loads over $reach um from its driver"
        incr split
    }
}
