# CELLS FAR FROM THEIR NEIGHBOURS
# The placement leaves 3,337 of the VDD_EQ group's 21,357 cells more than 60 um from the middle of the
# cells that they connect to, 1,321 of them within 34 um of the fence's southern edge (placement of run
# top_r13, as routed in top_r15i; place_in_fence sent them there). Repair buffers stand among them: on top_r15k the difference_out[51]
# path of u_eq_core ran from logic at y 1,200 to 1,340 um down to buffers at y 1,066 to 1,074 um and
# back six times, and its wires made most of its 1.45 ns miss after repair. Each combinational cell
# whose signal nets are small goes to the median of its neighbours' positions, three times over so that
# chains of buffers follow their ends: a group cell stays inside the fence (place_in_fence), an always-on
# cell whose median lies in the fence goes beside it (place_outside_fence), and one whose median lies on
# a lane or SRAM stays where it is. Legalization follows in the stage that sources this.
proc neighbour_median {inst limit} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} {
            return {}
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[[[$other getInst] getMaster] isBlock]} {
                set box [$other getBBox]
            } else {
                set box [[$other getInst] getBBox]
            }
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc recentre_cells {{passes 3} {distance_um 30} {net_limit 12} {group_only 0}} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set distance [expr {$distance_um * [$block getDbUnitsPerMicron]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"
            || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_antenna* [$master getName]]
            || [string match sg13g2_*lgcp* [$master getName]]} {
            continue
        }
        lappend candidates $inst
    }
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set moved 0
        set outside {}
        foreach inst $candidates {
            set median [neighbour_median $inst $net_limit]
            if {![llength $median]} {
                continue
            }
            lassign $median x y
            set box [$inst getBBox]
            set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $here_x) + abs($y - $here_y) < $distance} {
                continue
            }
            if {[$inst getGroup] eq $group} {
                place_in_fence $inst $x $y
                incr moved
                continue
            }
            if {$group_only} {
                continue
            }
            set on_macro 0
            foreach macro $macros {
                if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
                    set on_macro 1
                }
            }
            if {$on_macro} {
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            lappend outside [$inst getName]
            incr moved
        }
        place_outside_fence $outside
        utl::info FLW 979 "pass $pass: $moved cells moved to the median of their neighbours"
        incr total $moved
    }
    return $total
}
