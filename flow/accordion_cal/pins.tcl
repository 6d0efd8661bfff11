source flow/lib/ports.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set vertical_layer Metal4
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SOUTH EDGE
# Each sample and sign pin stands straight below the lane pin that it feeds, and the chop sign 5 um east
# of them. The clock and reset lie in the middle channel.
foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    set east 0
    for {set bit 0} {$bit < 13} {incr bit} {
        if {$bit < 12} {
            set lane_pin "adc_sample\[$bit\]"
            set top_pin "adc_sample\[[expr {12 * $index + $bit}]\]"
        } else {
            set lane_pin adc_sign
            set top_pin "adc_sign\[$index\]"
        }
        set box [[$lane findITerm $lane_pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set east [expr {max($east, $x)}]
        place_pin -pin_name $top_pin -layer $vertical_layer -location [list [microns $x] 0] -force_to_die_boundary
    }
    place_pin -pin_name "chop_sign\[$index\]" -layer $vertical_layer -location [list [expr {[microns $east] + 5.0}] 0] \
        -force_to_die_boundary
}
set middle [microns [expr {([[[$block findInst u_lane1] getBBox] xMax] + [[[$block findInst u_lane2] getBBox] xMin]) / 2}]]
place_pin -pin_name clk_adc -layer $vertical_layer -location [list [expr {$middle - 2.4}] 0] -force_to_die_boundary
place_pin -pin_name rst_adc_n -layer $vertical_layer -location [list [expr {$middle + 2.4}] 0] -force_to_die_boundary

# OTHER EDGES
# The stream leaves over the middle of the strip, between the coefficient table and the estimate ring:
# over the ring, whose top stands 13 um below the core's edge, its nets had no way down but across the
# macro (566 overflowed edges there in a global route, probe of run top_r7). The register port stands at
# the west end of the strip and the scan port at its east end.
set strip_bottom [microns [[[$block findInst u_lane0] getBBox] yMax]]
set table [[$block findInst u_eq_coef_table/u_sram/u_macro] getBBox]
set ring [[$block findInst u_eq_core/u_ring/u_macro] getBBox]
set_io_pin_constraint -region top:[expr {[microns [$table xMax]] + 20.0}]-[expr {[microns [$ring xMin]] - 20.0}] \
    -pin_names [ports_matching {dec_*}]
set_io_pin_constraint -region left:$strip_bottom-[microns [$core yMax]] -pin_names [ports_matching {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region right:$strip_bottom-[microns [$core yMax]] -pin_names [ports_matching {scan_*}]
place_pins -hor_layers Metal3 -ver_layers $vertical_layer
