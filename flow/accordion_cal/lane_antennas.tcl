# ANTENNA DIODES AT THE LANES' EDGES
# The lane's abstract has no antenna values, so the router cannot see the gate area behind a lane input,
# nor judge a net that leaves a lane output towards a gate of the top. Each such net gets a diode
# (sg13g2_antennanp): one beside every lane input pin, on the top's side of the edge, and one beside every
# top cell input that a lane output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set added 0

source flow/accordion_cal/domains.tcl
proc place_diode {name net x y {group NULL}} {
    upvar added added
    create_diode $name $net $x $y $group
    incr added
}

foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock] || [[$lane getMaster] getName] ne "cal_lane"} {
        continue
    }
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            # The pin's own position, moved out of the lane by two rows or site widths. The edge test
            # allows one micron: with one database unit, every north pin's diode went under the lane
            # and its net crossed the lane (run top_r6).
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set micron [$block getDbUnitsPerMicron]
            if {$y >= [$box yMax] - $micron} {
                set y [expr {[$box yMax] + 2 * $row_height}]
            } elseif {$x <= [$box xMin] + $micron} {
                set x [expr {[$box xMin] - 8 * [$site getWidth]}]
            } elseif {$x >= [$box xMax] - $micron} {
                set x [expr {[$box xMax] + 4 * [$site getWidth]}]
            } else {
                set y [expr {[$box yMin] - 2 * $row_height}]
            }
            set core [$block getCoreArea]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
            place_diode "lane_diode_[$lane getName]_[$iterm getId]" $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
                    continue
                }
                set location [[$sink getInst] getLocation]
                place_diode "lane_diode_[$lane getName]_[$iterm getId]_[$sink getId]" $net \
                    [lindex $location 0] [lindex $location 1] [[$sink getInst] getGroup]
            }
        }
    }
}
utl::info FLW 917 "$added antenna diodes beside the lanes' pins"

global_connect
source flow/accordion_cal/domains.tcl
connect_eq_supply
detailed_placement
check_placement
