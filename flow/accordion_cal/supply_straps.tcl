# WIDE SUPPLY STRAPS
# The lanes draw their current from the north taps across the TopMetal2 straps, which pdngen makes 2.2 um
# wide at a 25.2 um pitch, and the strap in the gap above the lanes carries it sideways from the spines
# to the bridges. Each VDD and VSS strap is widened to the TopMetal2 spacing from the nearest shape of
# another net, up to 6.4 um (three rows of cuts), which keeps TopMetal2 under its 70% density limit (TM2.d), and gets TopVia2 cuts wherever it crosses TopMetal1 of its own net, the
# lanes' supply pins included. Neither layer carries signals, so this runs on the routed database; run
# again, it finds the straps at their width and no room for more cuts.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set tm2_space [expr {round(2.1 * $dbu)}]
# A strap wider than 5 um keeps 5 um from lines it runs beside for more than 50 um (TM2.bR, recommended):
# at 2.1 um, 13 such places in run top_r14b. Every strap here is long, so the widening keeps that space.
set tm2_wide_space [expr {round(5.1 * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set widest [expr {round(6.4 * $dbu)}]

set via {}
foreach candidate [$block getVias] {
    if {[$candidate getBottomLayer] eq $tm1 && [$candidate getTopLayer] eq $tm2 \
            && [string match *_2200_2200_1_1_* [$candidate getName]]} {
        set via $candidate
    }
}
if {$via eq ""} {
    utl::error FLW 938 "no single-cut TopVia2 via of the grid to copy"
}

# SHAPES
# TopMetal2 of every supply net, TopMetal1 of VDD and VSS with the lanes' pins, and the TopVia2 cuts,
# each cut in a grid of 10 um cells for the spacing test.
set tm2_shapes {}
set tm1_shapes {}
set cuts {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $tm2} {
                    lappend tm2_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
                } elseif {[$box getTechLayer] eq $tm1} {
                    lappend tm1_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set box_via [$box getBlockVia]
            if {$box_via eq "NULL"} {
                set box_via [$box getTechVia]
            }
            if {[$box_via getTopLayer] ne $tm2} {
                continue
            }
            lappend tm2_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
            lassign [$box getViaXY] x y
            foreach part [$box_via getBoxes] {
                if {[$part getTechLayer] eq $cut_layer} {
                    dict lappend cuts [expr {($x + [$part xMin]) / (10 * $dbu)}],[expr {($y + [$part yMin]) / (10 * $dbu)}] \
                        [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "cal_lane"} {
        continue
    }
    lassign [$inst getLocation] left bottom
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {VDD VSS} [$net getName]] < 0} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $tm1} {
                    lappend tm1_shapes [list [$net getName] [expr {$left + [$geometry xMin]}] [expr {$bottom + [$geometry yMin]}] \
                        [expr {$left + [$geometry xMax]}] [expr {$bottom + [$geometry yMax]}]]
                }
            }
        }
    }
}

# A cut whose outline keeps the cut spacing from every cut already there.
proc cut_fits {cuts cell space x0 y0 x1 y1} {
    for {set i [expr {$x0 / $cell - 1}]} {$i <= $x1 / $cell + 1} {incr i} {
        for {set j [expr {$y0 / $cell - 1}]} {$j <= $y1 / $cell + 1} {incr j} {
            if {![dict exists $cuts $i,$j]} {
                continue
            }
            foreach cut [dict get $cuts $i,$j] {
                lassign $cut u0 v0 u1 v1
                if {$u0 < $x1 + $space && $u1 > $x0 - $space && $v0 < $y1 + $space && $v1 > $y0 - $space} {
                    return 0
                }
            }
        }
    }
    return 1
}

# WIDENING
# A strap grows by the same amount on both sides, and takes at most half the room to a neighbouring
# strap that is widened too, so that the result depends neither on the order nor on a second run.
proc long_strap {shape} {
    lassign $shape name x0 y0 x1 y1 box
    return [expr {$box ne "" && [lsearch {VDD VSS} $name] >= 0 && $x1 - $x0 >= 100 * ($y1 - $y0)}]
}

set grown {}
foreach strap $tm2_shapes {
    if {![long_strap $strap]} {
        continue
    }
    lassign $strap name x0 y0 x1 y1 box
    set growth [expr {($widest - ($y1 - $y0)) / 2}]
    foreach shape $tm2_shapes {
        lassign $shape other u0 v0 u1 v1
        # Shapes of the net's own that the strap overlaps merge with it; one beside it needs the spacing
        # as any other (a VDD strap widened to 0.77 um from a shorter VDD strap, TM2.b, run top_r14b).
        if {$u1 + $tm2_wide_space <= $x0 || $u0 - $tm2_wide_space >= $x1 || $shape eq $strap} {
            continue
        }
        if {$other eq $name && $v1 > $y0 && $v0 < $y1} {
            continue
        }
        set shared [long_strap $shape]
        if {$v1 <= $y0} {
            set room [expr {$shared ? ($y0 - $v1 - $tm2_wide_space) / 2 : $y0 - $v1 - $tm2_wide_space}]
        } elseif {$v0 >= $y1} {
            set room [expr {$shared ? ($v0 - $y1 - $tm2_wide_space) / 2 : $v0 - $y1 - $tm2_wide_space}]
        } else {
            set room 0
        }
        set growth [expr {min($growth, $room)}]
    }
    # On the manufacturing grid.
    set growth [expr {$grid * int(floor(double($growth) / $grid))}]
    set bottom [expr {$y0 - $growth}]
    set top [expr {$y1 + $growth}]
    if {$growth > 0} {
        lappend grown [list $box $bottom $top]
    }
}
foreach change $grown {
    lassign $change box bottom top
    set swire [$box getSWire]
    set name [[$swire getNet] getName]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $tm2 $x0 $bottom $x1 $top STRIPE
    lappend tm2_shapes [list $name $x0 $bottom $x1 $top {}]
}
set gone [lmap change $grown {lindex $change 0}]
set tm2_shapes [lmap shape $tm2_shapes {expr {[lindex $shape 5] in $gone ? [continue] : $shape}}]
utl::info FLW 939 "[llength $grown] TopMetal2 straps widened"

# CUTS
# Tiled at a 2 um pitch from the flow's single-cut via, wherever a strap of the net lies over TopMetal1
# of the net at least 2.2 um wide.
set half [expr {round(1.1 * $dbu)}]
set pitch [expr {round(2.0 * $dbu)}]
set cut_half [expr {round(0.45 * $dbu)}]
set added 0
foreach strap $tm2_shapes {
    lassign $strap name x0 y0 x1 y1
    if {[lsearch {VDD VSS} $name] < 0 || $x1 - $x0 < 100 * ($y1 - $y0)} {
        continue
    }
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach shape $tm1_shapes {
        lassign $shape other u0 v0 u1 v1
        if {$other ne $name || $u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} {
            continue
        }
        set left [expr {max($u0, $x0)}]
        set right [expr {min($u1, $x1)}]
        set low [expr {max($v0, $y0)}]
        set high [expr {min($v1, $y1)}]
        if {$right - $left < 2 * $half || $high - $low < 2 * $half} {
            continue
        }
        # Centred in the overlap, so that a second run finds the same places taken.
        set columns [expr {($right - $left - 2 * $half) / $pitch + 1}]
        set rows [expr {($high - $low - 2 * $half) / $pitch + 1}]
        set first_x [expr {$grid * round(($left + $right - ($columns - 1) * $pitch) / (2.0 * $grid))}]
        set first_y [expr {$grid * round(($low + $high - ($rows - 1) * $pitch) / (2.0 * $grid))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$first_x + $column * $pitch}]
                set y [expr {$first_y + $row * $pitch}]
                set c0 [expr {$x - $cut_half}]
                set d0 [expr {$y - $cut_half}]
                set c1 [expr {$x + $cut_half}]
                set d1 [expr {$y + $cut_half}]
                if {![cut_fits $cuts [expr {10 * $dbu}] $cut_space $c0 $d0 $c1 $d1]} {
                    continue
                }
                odb::dbSBox_create $wire $via $x $y STRIPE
                dict lappend cuts [expr {$c0 / (10 * $dbu)}],[expr {$d0 / (10 * $dbu)}] [list $c0 $d0 $c1 $d1]
                incr added
            }
        }
    }
}
utl::info FLW 940 "$added TopVia2 cuts added on the straps"

# EMPTY WIRES
# A supply wire that got no shape (a strap with no crossing, a pin with no bridge) is written to DEF as a
# bare ROUTED keyword, which stops the GDS merge.
set empty 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        if {[llength [$swire getWires]] == 0} {
            odb::dbSWire_destroy $swire
            incr empty
        }
    }
}
utl::info FLW 941 "$empty empty supply wires removed"
