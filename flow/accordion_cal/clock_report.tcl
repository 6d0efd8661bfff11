set clock_corner $::env(CLOCK_CORNER)
set misses 0
proc miss {text} {
    global misses clock_corner
    incr misses
    puts "MISS $clock_corner $text"
}

proc finish {} {
    global misses
    puts "misses $misses"
    exit [expr {$misses ? 1 : 0}]
}

foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_LANE_VIEW) {*}$::env(CLOCK_LIBS)] {
    if {![file readable $file]} { miss "missing file $file" }
}
if {$::env(CLOCK_SPEF) ne "" && ![file readable $::env(CLOCK_SPEF)]} { miss "missing file $::env(CLOCK_SPEF)" }
if {$misses} finish

define_corners $clock_corner
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_liberty $::env(CLOCK_LANE_VIEW)
read_db $::env(CLOCK_ODB)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} else {
    source flow/cal_lane/parasitics.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimates, RC scaled for $clock_corner"
}
set ::clock_tree_built 1
read_sdc constraints/accordion_cal_func.sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REGISTERS
# Lanes and SRAMs are macros and are reported on their own below.
set arrivals [dict create clk_adc {} clk_cfg {}]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "cal_lane" || [string match RM_IHPSG13_* $master]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        if {$unclocked <= 10} { miss "unclocked register pin [get_full_name $pin]" }
        continue
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [clock_arrival $pin]
    }
}
if {$unclocked > 10} { miss "[expr {$unclocked - 10}] further unclocked register pins" }

# TREE
# With the IHP cells' fanout limit of 8, a clock net that drives more register clock pins has no tree yet.
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    dict incr leaf_nets [get_full_name $net]
}
set widest ""
set widest_fanout 0
dict for {net count} $leaf_nets {
    set fanout [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    if {$fanout > $widest_fanout} {
        set widest $net
        set widest_fanout $fanout
    }
}
puts "clock leaf nets [dict size $leaf_nets], widest $widest with $widest_fanout loads"
if {$widest_fanout > 8} {
    miss "clock net $widest drives $widest_fanout pins: the clock tree is not built, so no insertion or skew is reported"
    finish
}

report_clock_skew -digits 3
foreach clock {clk_adc clk_cfg} {
    set times [lsort -real [dict get $arrivals $clock]]
    if {![llength $times]} {
        miss "$clock reaches no register"
        continue
    }
    puts [format "%s registers %d, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" $clock [llength $times] \
        [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# LANES
# A lane's registers see the arrival at its clk_adc pin plus the view's clock tree path, between the
# min_clock_tree_path and max_clock_tree_path arcs.
set file [open $::env(CLOCK_LANE_VIEW)]
set view [read $file]
close $file
set tree {}
foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
    if {![regexp [string map [list TYPE $type] $pattern] $view -> value]} {
        miss "lane view has no $type arc on its clock pin"
        set value 0.0
    }
    lappend tree $value
}
lassign $tree tree_min tree_max
puts [format "lane view %s: clock tree path %.3f to %.3f ns (rise)" [file tail $::env(CLOCK_LANE_VIEW)] $tree_min $tree_max]
set top_mean [expr {[llength [dict get $arrivals clk_adc]] ? [mean [dict get $arrivals clk_adc]] : 0.0}]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin [get_pins -quiet $lane/clk_adc]
    if {$pin eq ""} {
        miss "no pin $lane/clk_adc"
        continue
    }
    if {![llength [get_property $pin clocks]]} {
        miss "$lane/clk_adc is not clocked"
        continue
    }
    set arrival [clock_arrival $pin]
    set first [expr {$arrival + $tree_min}]
    set last [expr {$arrival + $tree_max}]
    puts [format "%s clk_adc %.3f ns, its registers %.3f to %.3f (middle %.3f), against the top's mean %.3f: %+.3f ns" \
        $lane $arrival $first $last [expr {($first + $last) / 2}] $top_mean [expr {($first + $last) / 2 - $top_mean}]]
}

# SRAM LEAD
# The lead is the mean clock arrival at the registers that drive or take the macro's pins, less the
# arrival at its A_CLK.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] != 2} { miss "[llength $macros] SRAMs at the top, 2 expected" }
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    if {![llength [get_property $clock_pin clocks]]} {
        miss "$name/A_CLK is not clocked"
        continue
    }
    set macro_clock [clock_arrival $clock_pin]
    set talkers {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            lappend talkers [get_full_name [get_cells -of_objects $start]]
        }
    }
    foreach pin [get_pins $name/A_DOUT*] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            if {[get_property $end is_port]} continue
            lappend talkers [get_full_name [get_cells -of_objects $end]]
        }
    }
    set times {}
    foreach cell [lsort -unique $talkers] {
        if {$cell eq $name} continue
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
            lappend times [clock_arrival $pin]
        }
    }
    if {![llength $times]} {
        miss "no registers found around $name"
        continue
    }
    set times [lsort -real $times]
    puts [format "%s A_CLK %.3f ns, %d registers %.3f to %.3f (mean %.3f), lead %.3f ns" $name $macro_clock \
        [llength $times] [lindex $times 0] [lindex $times end] [mean $times] [expr {[mean $times] - $macro_clock}]]
}

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
finish
