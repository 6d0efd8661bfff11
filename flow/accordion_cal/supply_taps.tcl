# SUPPLY TAPS
# The top takes its supplies at the north edge only: VDD at six taps, VDD_EQ at four and VSS at ten.
# Each tap is a pin on the northmost TopMetal2 strap of its net, 10 um long, and the supply spines widen
# the VDD and VSS taps into pads. The pins that pdngen puts on every strap are removed first, before
# global routing, so that sign-off feeds each rail only at its taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_half [expr {5 * $dbu}]

proc northmost_strap {net layer} {
    set best NULL
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia] || [$box getDX] < [$box getDY]} {
                continue
            }
            if {$best eq "NULL" || [$box yMin] > [$best yMin]} {
                set best $box
            }
        }
    }
    return $best
}

proc add_taps {net layer xs half} {
    set block [ord::get_db_block]
    set strap [northmost_strap $net $layer]
    if {$strap eq "NULL"} {
        utl::error FLW 920 "[$net getName] has no TopMetal2 strap"
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach x $xs {
        # On the 10 nm grid, so that the pad's edges, and the spines and cuts tiled from them, lie on the
        # kit's 5 nm manufacturing grid (tap centres off it put 1,000 TopVia2 cuts off the grid, run top_r14b).
        set x [expr {min(max($x, [$strap xMin] + $half), [$strap xMax] - $half)}]
        set step [expr {round(0.01 * [$block getDbUnitsPerMicron])}]
        set x [expr {$step * round(double($x) / $step)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
        $bpin setPlacementStatus FIRM
    }
    utl::info FLW 921 "[$net getName]: [llength $xs] taps on the strap at y [format %.2f [expr {double([$strap yMin]) / [$block getDbUnitsPerMicron]}]] um"
}

set core [$block getCoreArea]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]

# The taps stand in the stretches of the strip that no SRAM covers, between the region's west edge and
# the ring and between the ring and the region's east edge, since the spines that join the taps to the
# lanes cannot cross an SRAM's supply vias. The sixteen pads go in one row of two runs of eight, each VSS
# and VDD alternately with two VSS at its east end, and VDD_EQ taps on their own strap above the first and
# third VDD of each run. A stretch takes pads in that order as long as they fit with 5.1 um between them (TopMetal2's
# wide spacing), and the pads of a stretch stand at equal gaps. With the ring in the middle of the region
# each stretch takes eight; with the ring at the region's east end (29 um left east of its keep-out) the
# west stretch takes all sixteen, 5.75 um apart (run top_t14a). The supply spines widen the VDD taps into
# pads 110 um wide and the VSS taps into pads 40 um wide: VDD has no grid in the region, so its spines
# under the pads carry all of its current.
set ring [[$block findInst u_eq_core/u_ring/u_macro] getBBox]
set tap_pad_width [dict create VDD [expr {110 * $dbu}] VSS [expr {40 * $dbu}]]
set kinds {VSS VDD VSS VDD VSS VDD VSS VSS VSS VDD VSS VDD VSS VDD VSS VSS}
set min_gap [expr {round(5.1 * $dbu)}]
set vdd_taps {}
set eq_taps {}
set vss_taps {}
set next 0
foreach {left right} [list [$fence xMin] [$ring xMin] [$ring xMax] [$fence xMax]] {
    set used 0
    set count 0
    foreach kind [lrange $kinds $next end] {
        set width [dict get $tap_pad_width $kind]
        if {$used + $width + ($count + 1) * $min_gap > $right - $left} {
            break
        }
        incr used $width
        incr count
    }
    if {$count == 0} {
        continue
    }
    set gap [expr {($right - $left - $used) / $count}]
    set x [expr {$left + $gap / 2}]
    for {set index $next} {$index < $next + $count} {incr index} {
        set kind [lindex $kinds $index]
        set centre [expr {$x + [dict get $tap_pad_width $kind] / 2}]
        if {$kind eq "VDD"} {
            lappend vdd_taps $centre
        } else {
            lappend vss_taps $centre
        }
        if {$index % 8 == 1 || $index % 8 == 5} {
            lappend eq_taps $centre
        }
        set x [expr {$x + [dict get $tap_pad_width $kind] + $gap}]
    }
    incr next $count
}
if {$next < [llength $kinds]} {
    utl::error FLW 837 "[expr {[llength $kinds] - $next}] of [llength $kinds] supply pads find no room in the stretches that no SRAM covers"
}
add_taps [$block findNet VDD] $layer $vdd_taps $tap_half
add_taps [$block findNet VDD_EQ] $layer $eq_taps $tap_half
add_taps [$block findNet VSS] $layer $vss_taps $tap_half
