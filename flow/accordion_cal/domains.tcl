# Cells of the VDD_EQ group and the estimate ring take their supply from VDD_EQ, whatever the global
# rules left them on.
proc connect_eq_supply {} {
    set block [ord::get_db_block]
    set net [$block findNet VDD_EQ]
    set moved 0
    set members 0
    set cells [[$block findGroup VDD_EQ] getInsts]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_eq_core/* [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        incr members
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
    }
    utl::info FLW 903 "VDD_EQ supplies $members cells, $moved pins moved"
}

# Repair and timing-driven placement add cells that belong to no group. One whose signal nets reach
# nothing but equalizer cells joins the group, so it stays inside the fence and on VDD_EQ. It is moved
# to the middle of its neighbours inside the fence first, since legalization moves a cell only so far.
proc equalizer_cell {inst group} {
    return [expr {[$inst getGroup] eq $group || [string match u_eq_core/* [$inst getName]]}]
}

proc move_into_region {inst {keep_inside 0}} {
    # With keep_inside, a cell that already stands inside the fence stays where repair put it: after the
    # clock tree, moving every adopted cell to the middle of its neighbours cost the multiplier paths
    # 0.66 ns (run top_r8). Placement keeps the plain rule that its runs were made with.
    set fence [lindex [[[ord::get_db_block] findRegion VDD_EQ] getBoundaries] 0]
    set box [$inst getBBox]
    if {$keep_inside && [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        return
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set box [[$other getInst] getBBox]
            if {[$other getInst] ne $inst} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    place_in_fence $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Puts a cell with its middle at (x, y), or as near as the fence allows, on the site grid.
proc place_in_fence {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]

    # Below the ring and its keep-out, where the ring's own pins pull it. Only a macro inside the fence
    # counts: with every macro counted, the lanes below the fence sent each cell placed here at an x over
    # a lane to the fence's southern row (1,237 group cells with their middles within 34 um of it on
    # top_r15k). The macros are looked up once a session, in a loop with a variable of its own: with
    # inst there, the first call of each session moved the block's last instance and left its own cell
    # where it stood (top_s7's u_eq_clamp/wire7941 stayed on VDD outside the fence, run top_e1_dbg).
    if {![info exists ::fence_macros]} {
        set ::fence_macros {}
        foreach macro [$block getInsts] {
            set box [$macro getBBox]
            if {[[$macro getMaster] isBlock] && [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                lappend ::fence_macros $macro
            }
        }
    }
    foreach macro $::fence_macros {
        set box [$macro getBBox]
        if {[$box xMin] < $x && $x < [$box xMax] && $y > [$box yMin] - 4 * [$site getHeight]} {
            set y [expr {[$box yMin] - 4 * [$site getHeight]}]
        }
    }

    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
    set x [expr {[$core xMin] + [$site getWidth] * (($x - [$core xMin]) / [$site getWidth])}]
    set y [expr {[$core yMin] + [$site getHeight] * (($y - [$core yMin]) / [$site getHeight])}]
    $inst setLocation $x $y
}

# A buffer between a VDD_EQ driver and its clamp joins the region too, because the plan allows no VDD
# cell on that net. Only the clamp gates themselves count as clamp cells: repair names its buffers after
# the module too, and by name alone 18 hold buffers and 4 repair buffers on clamp inputs stayed on VDD
# (check-domains on the global route of run top_r12b). The route stage and the ECO set ::clamp_by_gate;
# placement and the tree keep the name rule that the runs through top_r12 were made with, so that the
# route of make signoff's run top_s6 repeats. Whatever the name rule leaves on VDD there, the ECO adopts
# by gate type, chains included (adopt_eq_chains).
proc clamp_cell {inst} {
    if {![info exists ::clamp_by_gate] || !$::clamp_by_gate} {
        return [string match u_eq_clamp/* [$inst getName]]
    }
    return [expr {[string match u_eq_clamp/* [$inst getName]]
                  && [string match {sg13g2_*and2_*} [[$inst getMaster] getName]]}]
}

# A clamp gate itself stays on VDD, since it must hold its output while VDD_EQ is off.
proc joins_equalizer {inst group} {
    if {[clamp_cell $inst]} {
        return 0
    }
    set signals 0
    set touches 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        incr signals
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[equalizer_cell $neighbour $group]} {
                set touches 1
            } elseif {![clamp_cell $neighbour]} {
                return 0
            }
        }
    }
    return [expr {$signals > 0 && $touches}]
}

# Each adopted cell can make its neighbours eligible, so they are looked at again.
proc adopt_eq_cells {{keep_inside 0}} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set total 0
    set queue {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lappend queue $inst
        }
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            if {[$inst getGroup] ne "NULL" || ![joins_equalizer $inst $group]} {
                continue
            }
            $group addInst $inst
            move_into_region $inst $keep_inside
            incr total
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [[$iterm getNet] getITerms] {
                    if {[[$other getInst] getGroup] eq "NULL" && ![[[$other getInst] getMaster] isBlock]} {
                        lappend next [$other getInst]
                    }
                }
            }
        }
        set queue [lsort -unique $next]
    }
    utl::info FLW 904 "VDD_EQ group adopts $total new cells"
    if {[info exists ::adopt_eq_chains] && $::adopt_eq_chains} {
        adopt_eq_chains
    }
    connect_eq_supply
}

# A chain of two or more buffers between a VDD_EQ driver and its clamp is adopted as a whole: each of
# its cells alone sees a neighbour that is neither an equalizer cell nor a clamp, so the rule above
# takes none of them (top_s6: u_eq_clamp/wire7941 drove wire7940 ahead of the clamp of
# core_equalized[32]; the tree's repair had put both there, and the name rule had taken them for
# clamps). The ECO sets ::adopt_eq_chains, since it routes again whatever it moves. The cells that belong to no group and are joined, through nets with no port,
# to one another and otherwise only to equalizer cells and clamp gates join the group together, if at
# least one of them touches an equalizer cell. A set that grows past 32 cells is left alone.
proc eq_chain_from {start group} {
    set members [list $start]
    set seen [dict create $start 1]
    set touches 0
    for {set i 0} {$i < [llength $members]} {incr i} {
        set inst [lindex $members $i]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                return {}
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $seen $neighbour]} {
                    continue
                }
                if {[equalizer_cell $neighbour $group]} {
                    set touches 1
                } elseif {[clamp_cell $neighbour]} {
                    continue
                } elseif {[$neighbour getGroup] ne "NULL" || [[$neighbour getMaster] isBlock]} {
                    return {}
                } else {
                    dict set seen $neighbour 1
                    lappend members $neighbour
                    if {[llength $members] > 32} {
                        return {}
                    }
                }
            }
        }
    }
    return [expr {$touches ? $members : {}}]
}

# A chain's cells move the shortest way into the fence, not to the middle of their neighbours: a chain
# runs along the fence to a clamp that can stand far from its driver, and on top_t14c's ECO the middle
# of the neighbours took u_eq_clamp/place5027, one row south of the fence and 38 um from its driver
# u_eq_core/_19413_ (sg13g2_o21ai_1), 306 um west, where the driver's slew reached 1.73 ns and the path
# to u_ctrl_regs/update_pending read -1.121 ns at slow after the ECO (-0.438 ns worst before it).
proc move_to_fence_edge {inst} {
    set fence [lindex [[[ord::get_db_block] findRegion VDD_EQ] getBoundaries] 0]
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        return
    }
    place_in_fence $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc adopt_eq_chains {} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set total 0
    set chains 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [clamp_cell $inst]} {
            continue
        }
        # Only a cell with an equalizer cell on one of its nets starts a search.
        set start 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [equalizer_cell [$other getInst] $group]} {
                    set start 1
                    break
                }
            }
            if {$start} {
                break
            }
        }
        if {!$start} {
            continue
        }
        set members [eq_chain_from $inst $group]
        if {![llength $members]} {
            continue
        }
        foreach member $members {
            $group addInst $member
        }
        foreach member $members {
            move_to_fence_edge $member
        }
        incr total [llength $members]
        incr chains
    }
    utl::info FLW 814 "VDD_EQ group adopts $total cells in $chains chains between its drivers and their clamps"
}

# Repair after the tree puts some buffers inside the keep-out beside the ring, and legalization does
# not move them (22 cells off the rows after the tree of run top_r11, which
# stopped the diodes' legalization with DPL-0033). A group cell whose outline no row holds goes back
# into the fence below the ring; any other cell off the rows or in a keep-out is only reported.
proc off_row_cells {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set off {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        set held 0
        if {[dict exists $rows [$box yMin]]} {
            foreach span [dict get $rows [$box yMin]] {
                if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
                    set held 1
                    break
                }
            }
        }
        foreach keepout $keepouts {
            if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
                && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
                set held 0
            }
        }
        if {!$held} {
            lappend off $inst
        }
    }
    return $off
}

proc return_off_row_cells {{rows_below 6}} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set site [[lindex [$block getRows] 0] getSite]
    set moved 0
    set left {}
    foreach inst [off_row_cells] {
        if {[$inst getGroup] ne $group} {
            lappend left [$inst getName]
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A cell in the keep-out beside the ring's north end counts as well: top_r17c's wire10202 stood
        # at y 1,379.7 um, east of the ring and above its top edge, and was put back where it stood.
        set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
        foreach macro [$block getInsts] {
            set outline [$macro getBBox]
            if {[[$macro getMaster] isBlock] && [$outline yMin] >= [$fence yMin] && [$outline yMax] <= [$fence yMax]
                && [$outline xMin] - [$site getWidth] * 20 < [$box xMax]
                && [$box xMin] < [$outline xMax] + [$site getWidth] * 20 && $y > [$outline yMin] - $rows_below * [$site getHeight]
                && $y < [$outline yMax] + 6 * [$site getHeight]} {
                set y [expr {[$outline yMin] - $rows_below * [$site getHeight]}]
                set x [expr {min(max($x, [$outline xMin]), [$outline xMax])}]
            }
        }
        place_in_fence $inst $x $y
        incr moved
    }
    utl::info FLW 923 "$moved group cells off the rows moved back into the fence"
    if {[llength $left]} {
        utl::warn FLW 924 "[llength $left] other cells off the rows: [lrange $left 0 9]"
    }
}

# Legalizes the whole placement, then sends group cells that stand off the rows or in a keep-out back
# into the fence, further below the ring each round, and legalizes again. The legalizer takes the rows
# under the ring's keep-out for free sites (run top_r18b); check_placement does not.
proc legalize_clear_of_keepouts {} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    foreach rows_below {6 12 18} {
        set off [llength [off_row_cells]]
        utl::info FLW 982 "$off cells off the rows or in a keep-out after legalization"
        if {!$off} {
            return
        }
        return_off_row_cells $rows_below
        detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    }
    utl::warn FLW 983 "[llength [off_row_cells]] cells still off the rows or in a keep-out after three returns"
}

# A cell that joins no group but stands inside the fence (a repair buffer on an always-on net that
# crosses the region) is put just outside the fence, on the side (north strip, band below, west of it or
# the strip east of it) nearest to its pins in sum, before legalization. Left to legalization, such
# buffers went to the nearest free site, up to 550 um away: on top_r15k wire7912, the buffer ahead of
# output dec_data[63], stood in the band at x 1931 um for a port at x 1343 um on the north edge.
proc place_outside_fence {names} {
    set block [ord::get_db_block]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]
            || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    set other_box [[$other getInst] getBBox]
                    lappend points [expr {([$other_box xMin] + [$other_box xMax]) / 2}] \
                        [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
                }
            }
            foreach bterm [$net getBTerms] {
                set bterm_box [$bterm getBBox]
                lappend points [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}] \
                    [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2}]
            }
        }
        if {![llength $points]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set sum_x 0
        set sum_y 0
        foreach {x y} $points {
            incr sum_x $x
            incr sum_y $y
        }
        set count [expr {[llength $points] / 2}]
        set mid_x [expr {min(max($sum_x / $count, [$fence xMin]), [$fence xMax] - $width)}]
        set mid_y [expr {min(max($sum_y / $count, [$fence yMin]), [$fence yMax] - $height)}]
        # Each side with the direction in which its position is rounded to the site grid (away from the
        # fence).
        set candidates [list \
            $mid_x [$fence yMax] 0 1 \
            $mid_x [expr {[$fence yMin] - $height}] 0 0 \
            [expr {[$fence xMin] - $width}] $mid_y 0 0 \
            [$fence xMax] $mid_y 1 0]
        set best {}
        set best_cost {}
        foreach {x y up_x up_y} $candidates {
            set step_x [$site getWidth]
            set step_y [$site getHeight]
            set x [expr {[$core xMin] + $step_x * (($x - [$core xMin] + $up_x * ($step_x - 1)) / $step_x)}]
            set y [expr {[$core yMin] + $step_y * (($y - [$core yMin] + $up_y * ($step_y - 1)) / $step_y)}]
            if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]} {
                continue
            }
            set cost 0
            foreach {px py} $points {
                incr cost [expr {abs($px - $x - $width / 2) + abs($py - $y - $height / 2)}]
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
        if {![llength $best]} {
            continue
        }
        $inst setLocation {*}$best
        incr moved
    }
    utl::info FLW 968 "$moved always-on cells inside the fence put beside it, nearest their pins"
}

# An antenna diode (sg13g2_antennanp) on a net, placed at (x, y) and in the given group (or NULL), for
# legalization to follow.
proc create_diode {name net x y group} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 980 "a cell named $name is already in the database"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}
