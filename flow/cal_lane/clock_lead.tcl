# SRAM CLOCK LEAD
# Each SRAM's clock must reach it about 0.85 ns (slow) ahead of the registers that drive and take its
# pins, so that its input hold needs no hold buffers. The registers stay where the tree put them, since
# every register is on a port path (scan_en) and must stay within 0.5 ns of the mean arrival. The tree
# balances each SRAM against its registers with a chain of buffers on the SRAM's own branch, and these
# are taken out one at a time, nearest the SRAM first, until the lead stands. The first buffer behind
# the gate and the last one at the SRAM stay, so that the weak gate drives a short wire and the SRAM pin
# keeps a driver beside it. The lead is read from the late arrivals at the slow corner.
# Delay buffers ahead of the SRAM's clock gate delay the gate's registers as well, so they first move
# behind the gate, onto the registers' branch.
set lead_target 0.85

source flow/lib/sram_lead.tcl

foreach macro [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }] {
    set neighbours [sram_neighbours $macro]
    set start_lead [sram_lead $macro $neighbours]

    set branch [buffer_chain [get_pins $macro/A_CLK]]
    set head [expr {[llength $branch] ? [get_pins -of_objects [lindex $branch end] -filter "direction == input"] : [get_pins $macro/A_CLK]}]
    set gate_output [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]
    set ahead {}
    if {![get_property $gate_output is_port]} {
        set gate [get_cells -of_objects $gate_output]
        set ahead [delay_buffers [buffer_chain [get_pins -of_objects $gate -filter "is_clock"]]]
    }

    # Delay ahead of the gate goes behind it on the registers' side
    if {[llength $ahead]} {
        set others {}
        foreach load [get_pins -of_objects [get_nets -of_objects $gate_output] -filter "direction == input"] {
            if {$load ne $head} { lappend others $load }
        }
        set master [get_property [lindex $ahead 0] ref_name]
        set location [[sta::sta_to_db_inst $gate] getLocation]
        set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
        set stem [string map {/ _} [get_full_name $gate]]_lead
        foreach cell $ahead {
            insert_buffer -load_pins $others -buffer_cell $master \
                -location $location -buffer_name ${stem}_buf -net_name ${stem}_net
        }
        remove_buffers {*}[lmap cell $ahead { get_full_name $cell }]
        utl::info FLW 910 "[get_full_name $gate]: [llength $ahead] delay buffers moved behind the gate"
    }

    set lead [sram_lead $macro $neighbours]
    set removed 0
    foreach cell [lrange $branch 1 end-1] {
        if {$lead >= $lead_target} break
        remove_buffers [get_full_name $cell]
        incr removed
        set lead [sram_lead $macro $neighbours]
    }
    utl::info FLW 911 [format "%s: lead %.3f ns before, %.3f ns after, %d branch buffers removed, %d neighbouring registers" \
        $macro $start_lead $lead $removed [llength $neighbours]]
}
