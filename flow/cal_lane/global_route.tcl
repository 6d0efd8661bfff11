proc sram_inputs {} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend pins $pin }
    }
    return $pins
}

proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# SRAM INPUT SLEW
# Sign-off read up to 0.62 ns at the table's data pins, whose limit is 0.595 ns, where this stage had
# estimated half as much. The bus runs some 300 um along the pin edge, and repair_design holds a macro
# pin to its limit without the slew margin. Every SRAM input above 0.25 ns here gets a buffer of its own
# at the pin, which the legalizer sets at the keep-out's edge. The buffers move other nets of the bus,
# so the check runs again on the new routes.
proc buffer_sram_inputs {} {
    estimate_parasitics -global_routing
    set buffered 0
    foreach pin [sram_inputs] {
        if {[worst_slew $pin] < 0.25} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match *_slew_buf* [get_name $driver]]} continue
        set location [lmap coordinate [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] { ord::dbu_to_microns $coordinate }]
        set stem [string map {/ _ [ _ ] _} [get_full_name $pin]]
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location $location \
            -buffer_name ${stem}_slew_buf -net_name ${stem}_slew_net
        incr buffered
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    return $buffered
}

foreach round {1 2 3} {
    set buffered [buffer_sram_inputs]
    utl::info FLW 902 "round $round: $buffered SRAM inputs buffered at the pin"
    if {!$buffered} break
}

# REPAIR AGAIN
# The buffers at the pins are held while repair runs, since removing one would bring the slew back.
set slew_buffers [get_cells -hierarchical *_slew_buf*]
if {[llength $slew_buffers]} { set_dont_touch $slew_buffers }
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
if {[llength $slew_buffers]} { unset_dont_touch $slew_buffers }

estimate_parasitics -global_routing
set worst 0.0
foreach pin [sram_inputs] { set worst [expr {max($worst, [worst_slew $pin])}] }
utl::info FLW 903 [format "worst SRAM input slew %.3f ns, %d pins buffered" $worst [llength $slew_buffers]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
