# SRAM CLOCK LEAD AT THE TOP
# As in the lane (flow/cal_lane/clock_lead.tcl), each of the top's two SRAMs is clocked about 0.85 ns
# (slow) ahead of the registers that drive and take its pins, so that its inputs need no hold buffers.
# Without it the table was clocked 0.080 ns and the ring 0.160 ns after their registers (top_s3, make
# clock-top), and hold repair made up the difference.
# The tree builder balances each SRAM against its registers with a chain of buffers on the SRAM's own
# branch behind its clock gate (u_cg_table, u_cg_eq), and the branch balance (clock_balance.tcl) puts
# most of the top's insertion, some 2 ns of delay buffers, ahead of the gates:
# 1. Buffers of the SRAM's own branch are taken out one at a time, nearest the SRAM first, until the lead
#    stands; the first one behind the gate and the one at the SRAM stay, as in the lane. On top_s3 the
#    ring's branch held 17 buffers (1.7 ns), the table's seven (0.7 ns).
# 2. Where the branch is too short, delay buffers ahead of the gate move behind it, onto every other
#    branch that leaves the path from the gate to the SRAM, one at a time until the lead stands: the
#    gate's registers keep their arrival and the SRAM's comes one buffer earlier each time.
# The lead is read from the late arrivals at the slow corner, with the placement's parasitics estimate.
source flow/lib/sram_lead.tcl
set lead_target 0.85

proc is_buffer_cell {cell} {
    return [get_property [get_property $cell liberty_cell] is_buffer]
}

# The tree builder's delay buffers and the branch balance's (clock_delay_*) in a chain, whose names at
# the top carry the gate's module (u_cg_table/delaybuf_58_clk_adc).
proc gate_delay_buffers {chain} {
    return [lmap cell $chain {
        set name [lindex [split [get_full_name $cell] /] end]
        if {![string match delaybuf_* $name] && ![string match clock_delay_* $name]} continue
        set cell
    }]
}

# The path from the head of the SRAM's own branch up to its clock gate: the gate (an empty string if
# none is found), and the loads of the path's nets that lie off it, net by net.
proc path_to_gate {head} {
    set pin $head
    set off_path {}
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return [list "" $off_path]
        }
        set others {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_full_name $load] ne [get_full_name $pin]} {
                lappend others $load
            }
        }
        if {[llength $others]} {
            lappend off_path $others
        }
        set cell [get_cells -of_objects $driver]
        if {![is_buffer_cell $cell]} {
            return [list $cell $off_path]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

foreach macro [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }] {
    set neighbours [sram_neighbours $macro]
    set start_lead [sram_lead $macro $neighbours]
    set lead $start_lead

    # 1. The SRAM's own branch
    set branch [buffer_chain [get_pins $macro/A_CLK]]
    set removed 0
    foreach cell [lrange $branch 1 end-1] {
        if {$lead >= $lead_target} break
        remove_buffers [get_full_name $cell]
        incr removed
        set lead [sram_lead $macro $neighbours]
    }

    # 2. Delay ahead of the gate
    set moved 0
    if {$lead < $lead_target} {
        set branch [buffer_chain [get_pins $macro/A_CLK]]
        set head [expr {[llength $branch] ? [get_pins -of_objects [lindex $branch end] -filter "direction == input"] : [get_pins $macro/A_CLK]}]
        lassign [path_to_gate $head] gate off_path
        if {$gate eq ""} {
            utl::warn FLW 908 "$macro: no clock gate found above its branch; lead [format %.3f $lead] ns"
        } else {
            set ahead [gate_delay_buffers [buffer_chain [get_pins -of_objects $gate -filter "is_clock"]]]
            foreach cell $ahead {
                if {$lead >= $lead_target} break
                set master [get_property $cell ref_name]
                foreach loads $off_path {
                    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
                    set location [[sta::sta_to_db_inst $driver] getLocation]
                    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
                    set stem [string map {/ _} [get_full_name $gate]]_lead
                    insert_buffer -load_pins $loads -buffer_cell $master -location $location \
                        -buffer_name ${stem}_buf -net_name ${stem}_net
                }
                remove_buffers [get_full_name $cell]
                incr moved
                set lead [sram_lead $macro $neighbours]
            }
        }
    }
    utl::info FLW 912 [format "%s: lead %.3f ns before, %.3f ns after; %d branch buffers removed, %d delay buffers moved behind the gate, %d neighbouring registers" \
        $macro $start_lead $lead $removed $moved [llength $neighbours]]
    if {$lead < $lead_target - 0.1} {
        utl::warn FLW 909 [format "%s: lead %.3f ns, short of %.2f ns" $macro $lead $lead_target]
    }
}
