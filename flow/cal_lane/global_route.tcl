# SRAM INPUT SLEW
# Sign-off read 0.62 ns at an SRAM data pin whose limit is 0.595 ns, where this stage had estimated
# 0.56 ns, because repair_design holds a macro pin to its limit without the slew margin. Each driver of
# an SRAM input above 0.4 ns therefore takes the next drive strength here.
estimate_parasitics -global_routing
global_route -start_incremental
set resized 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < 0.4} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} continue
    set stronger [get_lib_cells -quiet */$stem[expr {2 * $strength}]]
    if {![llength $stronger]} {
        utl::warn FLW 903 "[get_full_name $pin] is driven by $master, which has no stronger twin"
        continue
    }
    replace_cell $driver [lindex $stronger 0]
    incr resized
}
detailed_placement
global_route -end_incremental
utl::info FLW 902 "$resized drivers of SRAM inputs resized"
