# SUPPLY TAPS
# The top takes its supplies at the north edge only: VDD at six taps over the core, VDD_EQ at four over
# the region, and VSS beside each of them. Each tap is a pin on the northmost TopMetal2 strap of its net,
# 10 um long, and the supply spines widen the VDD and VSS taps into pads. The pins that pdngen puts on
# every strap are removed first, before global routing, so that sign-off feeds each rail only at its taps.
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
        set x [expr {min(max($x, [$strap xMin] + $half), [$strap xMax] - $half)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
        $bpin setPlacementStatus FIRM
    }
    utl::info FLW 921 "[$net getName]: [llength $xs] taps on the strap at y [format %.2f [expr {double([$strap yMin]) / [$block getDbUnitsPerMicron]}]] um"
}

set core [$block getCoreArea]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
set vdd_taps [lmap index {0 1 2 3 4 5} {expr {[$core xMin] + ($index * 2 + 1) * [$core dx] / 12}}]
set eq_taps [lmap index {0 1 2 3} {expr {[$fence xMin] + ($index * 2 + 1) * [$fence getDX] / 8}}]
add_taps [$block findNet VDD] $layer $vdd_taps $tap_half
add_taps [$block findNet VDD_EQ] $layer $eq_taps $tap_half
# The VDD pads reach up past the VSS strap's level, so each VSS tap stands 64 um beside its neighbour,
# on the side away from the next VDD tap.
set vss_taps [concat [lmap x $vdd_taps {expr {$x + 64 * $dbu}}] [lmap x $eq_taps {expr {$x - 64 * $dbu}}]]
add_taps [$block findNet VSS] $layer $vss_taps $tap_half
