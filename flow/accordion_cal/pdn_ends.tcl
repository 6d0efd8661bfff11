# TOPMETAL1 ENDS AT THE REGION'S NORTH EDGE
# The VDD_EQ grid's TopMetal1 stripes end at the region's north edge 1.53 um below the band's VDD
# stripes, under the 1.64 um that TM1.b asks for (28 misses, run top_r12c). Where a stripe's end faces
# another net's TopMetal1 closer than that, one of the two is shortened to leave 1.7 um: the upper one
# from below, or the lower one from above where a via stands on the upper one's end. Only plain stripes
# are shortened. A via on the part cut away goes only if it leads down from the stripe to the rails.
proc via_within {boxes net x0 x1 y0 y1} {
    foreach part $boxes {
        lassign $part other - is_via u0 v0 u1 v1
        if {$is_via && $other eq $net && $u0 < $x1 && $u1 > $x0 && $v1 > $y0 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

proc via_of {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return $via
}

proc replace_box {box layer x0 y0 x1 y1} {
    set swire [$box getSWire]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
}

proc shorten_facing_ends {layer_name space} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    # A via is taken at its whole outline, which holds its enclosure on every layer.
                    set via [via_of $box]
                    if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
                        lappend boxes [list $net $box 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend boxes [list $net $box 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    # Each end that faces another net too closely is moved: the upper stripe's lower end up, or where a
    # via stands there, the lower stripe's upper end down.
    set shortened 0
    set vias_removed 0
    set moved {}
    # Shapes are sorted into columns 20 um wide, so that each stripe is compared with its neighbours only.
    set column [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set columns {}
    foreach entry $boxes {
        for {set c [expr {[lindex $entry 3] / $column}]} {$c <= [lindex $entry 5] / $column} {incr c} {
            dict lappend columns $c $entry
        }
    }
    foreach lower $boxes {
        lassign $lower net box is_via x0 y0 x1 y1
        set near {}
        for {set c [expr {$x0 / $column - 1}]} {$c <= $x1 / $column + 1} {incr c} {
            if {[dict exists $columns $c]} {
                lappend near {*}[dict get $columns $c]
            }
        }
        foreach upper [lsort -unique $near] {
            lassign $upper other upper_box upper_is_via u0 v0 u1 v1
            if {[dict exists $moved $box] || [dict exists $moved $upper_box]} {
                continue
            }
            if {$other eq $net || $v0 < $y1 || $v0 - $y1 >= $space} {
                continue
            }
            # Ends side by side count by their corners' distance (1.58 um for stripes 0.4 um apart,
            # four TM1.b in run top_r15i).
            set apart [expr {max(0, $u0 - $x1, $x0 - $u1)}]
            if {$apart * $apart + ($v0 - $y1) * ($v0 - $y1) >= $space * $space} {
                continue
            }
            if {!$upper_is_via && ![via_within $near $other $u0 $u1 $v0 [expr {$y1 + $space}]]} {
                replace_box $upper_box $layer $u0 [expr {$y1 + $space}] $u1 $v1
                dict set moved $upper_box 1
            } elseif {!$is_via} {
                # A via down to the rails on the cut end goes with it: the stripe keeps its other vias,
                # and the rail under the end is the region's VSS edge, which the band's stripes reach too.
                foreach part $near {
                    lassign $part via_net via_box via_is_via p0 q0 p1 q1
                    if {[dict exists $moved $via_box]} {
                        continue
                    }
                    if {$via_is_via && $via_net eq $net && $p0 < $x1 && $p1 > $x0 && $q1 > $v0 - $space && $q0 < $y1} {
                        if {[[[via_of $via_box] getTopLayer] getName] ne [$layer getName]} {
                            utl::error FLW 929 "a via to [[[via_of $via_box] getTopLayer] getName] stands on the end to be cut"
                        }
                        odb::dbSBox_destroy $via_box
                        dict set moved $via_box 1
                        incr vias_removed
                    }
                }
                replace_box $box $layer $x0 $y0 $x1 [expr {$v0 - $space}]
                dict set moved $box 1
            } else {
                utl::error FLW 929 "vias stand on both ends at x [format %.2f [expr {double($x0) / [$block getDbUnitsPerMicron]}]] um"
            }
            incr shortened
        }
    }
    utl::info FLW 930 "$shortened $layer_name stripes shortened at ends facing another net, $vias_removed vias down to the rails removed with their ends"
}
shorten_facing_ends TopMetal1 [expr {round(1.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
