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

# WEAK DRIVERS AHEAD OF THE SRAMS
# The table's data and enables come from ports over nets of up to 200 fF along the pin edge, and with the
# SRAM clock lead those paths are the lane's tightest. Repair left size-1 cells on them (a port buffer
# at 1.2 ns of slew, for one), and sign-off's extraction found 0.2 ns more than the flow's estimate.
# Every combinational cell ahead of an SRAM input whose output slew is above 0.4 ns here takes the twin of
# four times its strength, or of twice where that is the largest. This runs with the tree's placement
# estimate, since one from global routes fails after replace_cell in the same session (EST-0104).
estimate_parasitics -placement
set resized 0
set cone {}
foreach pin [sram_inputs] {
    lappend cone {*}[get_fanin -to $pin -flat -only_cells]
}
foreach cell [lsort -unique $cone] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [string match *df* $master] || [string match *dl* $master]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [worst_slew $output] < 0.4} continue
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} continue
    foreach factor {4 2} {
        set twin [get_lib_cells -quiet */$stem[expr {$factor * $strength}]]
        if {[llength $twin]} break
    }
    if {![llength $twin]} continue
    replace_cell $cell [lindex $twin 0]
    incr resized
}
utl::info FLW 904 "$resized drivers ahead of SRAM inputs resized"
