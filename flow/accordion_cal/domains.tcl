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

proc move_into_region {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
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
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]

    # Below the ring and its keep-out, where the ring's own pins pull it.
    foreach macro [$block getInsts] {
        set box [$macro getBBox]
        if {[[$macro getMaster] isBlock] && [$box xMin] < $x && $x < [$box xMax] && $y > [$box yMin] - 4 * [$site getHeight]} {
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
# cell on that net.
proc clamp_cell {inst} {
    return [string match u_eq_clamp/* [$inst getName]]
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
proc adopt_eq_cells {} {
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
            move_into_region $inst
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
    connect_eq_supply
}
