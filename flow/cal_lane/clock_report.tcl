foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/cal_lane_func.sdc
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TREE
report_clock_skew -digits 3
report_clock_min_period
set latencies {}
foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend latencies [clock_arrival $pin]
}
set latencies [lsort -real $latencies]
puts [format "registers %d, insertion min %.3f mean %.3f max %.3f ns" [llength $latencies] \
    [lindex $latencies 0] [mean $latencies] [lindex $latencies end]]

# SRAM LEAD
# The lead is the mean clock arrival at the registers that drive or take the macro's pins, less the
# arrival at its A_CLK.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set macro_clock [clock_arrival [get_pins $name/A_CLK]]
    set talkers {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            lappend talkers [get_full_name [get_cells -of_objects $start]]
        }
    }
    foreach pin [get_pins $name/A_DOUT*] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            lappend talkers [get_full_name [get_cells -of_objects $end]]
        }
    }
    set arrivals {}
    foreach cell [lsort -unique $talkers] {
        if {$cell eq $name} continue
        foreach clock_pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
            lappend arrivals [clock_arrival $clock_pin]
        }
    }
    if {![llength $arrivals]} { error "no registers found around $name" }
    set arrivals [lsort -real $arrivals]
    puts [format "%s A_CLK %.3f ns, %d registers %.3f to %.3f (mean %.3f), lead %.3f ns" $name $macro_clock \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] [expr {[mean $arrivals] - $macro_clock}]]
}

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
