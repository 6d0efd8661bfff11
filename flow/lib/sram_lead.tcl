# SRAM CLOCK LEAD: SHARED PROCEDURES
# The neighbours of an SRAM, its lead over them and the buffer chains of its clock branch, for the
# lane's lead (flow/cal_lane/clock_lead.tcl) and the top's (flow/accordion_cal/clock_lead.tcl).

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers that drive or take the SRAM's pins, as in clock_report.tcl
proc sram_neighbours {macro} {
    set cells {}
    foreach pin [get_pins $macro/* -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            lappend cells [get_full_name [get_cells -of_objects $start]]
        }
    }
    foreach pin [get_pins $macro/A_DOUT*] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            lappend cells [get_full_name [get_cells -of_objects $end]]
        }
    }
    set clock_pins {}
    foreach cell [lsort -unique $cells] {
        if {$cell eq $macro} continue
        lappend clock_pins {*}[get_pins -of_objects [get_cells $cell] -filter "is_clock"]
    }
    if {![llength $clock_pins]} { error "no registers found around $macro" }
    return $clock_pins
}

proc sram_lead {macro neighbours} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $neighbours { set sum [expr {$sum + [clock_arrival $pin]}] }
    return [expr {$sum / [llength $neighbours] - [clock_arrival [get_pins $macro/A_CLK]]}]
}

# Buffers that drive nothing but the chain up to this pin, the nearest first
proc buffer_chain {pin} {
    set chain {}
    while 1 {
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![get_property [get_property $driver liberty_cell] is_buffer]} break
        lappend chain $driver
        set pin [get_pins -of_objects $driver -filter "direction == input"]
    }
    return $chain
}

proc delay_buffers {chain} {
    return [lmap cell $chain { if {![string match delaybuf_* [get_name $cell]]} continue; set cell }]
}
