# TOPMETAL1 GAPS BETWEEN SHAPES OF ONE NET
# A supply spine joins the bridges and stripes of its own net wherever it overlaps them
# (supply_spines.tcl), but where it stops short of one, or a via's TopMetal1 plate stands beside a
# bridge under a spine's end, two shapes of one net face each other closer than TopMetal1's spacing.
# The kit's deck counts such a gap as a space or notch (TM1.b, 1.64 um): sign-off's DRC of top_t14c's
# ECO found 24, all between shapes of one net (VDD spines 1.06 um from the lane bridges beside them,
# VSS spines 1.34 um from the VDD_EQ region's VSS stripes, and notches 0.16 um high where a via plate
# reached 1.14 um from a bridge below a spine's end).
# close_tm1_gaps fills each such gap with a TopMetal1 rectangle of the net over the span where the two
# shapes face each other, unless the rectangle would stand closer than the spacing to a shape of
# another net or to a block's TopMetal1 geometry; those gaps are named and left. Signals are not
# routed on TopMetal1 (MAX_ROUTING_LAYER = Metal5), so only supply shapes and blocks count.

# TopMetal1 rectangles: {net x0 y0 x1 y1}; a via counts with its TopMetal1 plate only, a block's pin
# with the net on its pin, and a block's obstruction under the name "" (another net to every net).
proc tm1_gap_rects {tm1} {
    set block [ord::get_db_block]
    set rects {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] vx vy
                    foreach plate [$via getBoxes] {
                        if {[$plate getTechLayer] eq $tm1} {
                            lappend rects [list $name [expr {$vx + [$plate xMin]}] [expr {$vy + [$plate yMin]}] \
                                [expr {$vx + [$plate xMax]}] [expr {$vy + [$plate yMax]}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $tm1} {
                    lappend rects [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        # Every block of this floorplan stands in R0.
        if {[$inst getOrient] ne "R0"} {
            utl::error FLW 849 "[$inst getName] stands in [$inst getOrient]; close_tm1_gaps reads blocks in R0 only"
        }
        lassign [$inst getLocation] ix iy
        set shapes {}
        foreach obs [$master getObstructions] {
            lappend shapes [list "" $obs]
        }
        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set pin_net [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}]
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    lappend shapes [list $pin_net $geometry]
                }
            }
        }
        foreach entry $shapes {
            lassign $entry pin_net shape
            if {[$shape getTechLayer] ne $tm1} {
                continue
            }
            lappend rects [list $pin_net [expr {$ix + [$shape xMin]}] [expr {$iy + [$shape yMin]}] \
                [expr {$ix + [$shape xMax]}] [expr {$iy + [$shape yMax]}]]
        }
    }
    return $rects
}

proc tm1_gap_cells {x0 y0 x1 y1 cell} {
    set cells {}
    for {set i [expr {int(floor(double($x0) / $cell))}]} {$i <= int(floor(double($x1) / $cell))} {incr i} {
        for {set j [expr {int(floor(double($y0) / $cell))}]} {$j <= int(floor(double($y1) / $cell))} {incr j} {
            lappend cells "$i,$j"
        }
    }
    return $cells
}

proc close_tm1_gaps {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set tm1 [$tech findLayer TopMetal1]
    set dbu [$block getDbUnitsPerMicron]
    # TM1.b of the kit's deck.
    set space [expr {round(1.64 * $dbu)}]
    set cell [expr {50 * $dbu}]
    set rects [tm1_gap_rects $tm1]
    set buckets [dict create]
    foreach rect $rects {
        lassign $rect - x0 y0 x1 y1
        foreach key [tm1_gap_cells $x0 $y0 $x1 $y1 $cell] {
            dict lappend buckets $key $rect
        }
    }
    # Gaps across x (facing vertical edges) and across y (facing horizontal edges).
    set fills [dict create]
    foreach a $rects {
        lassign $a net ax0 ay0 ax1 ay1
        if {$net eq ""} {
            continue
        }
        set near {}
        foreach key [tm1_gap_cells [expr {$ax0 - $space}] [expr {$ay0 - $space}] [expr {$ax1 + $space}] [expr {$ay1 + $space}] $cell] {
            if {[dict exists $buckets $key]} {
                lappend near {*}[dict get $buckets $key]
            }
        }
        foreach b [lsort -unique $near] {
            lassign $b other bx0 by0 bx1 by1
            if {$other ne $net} {
                continue
            }
            if {$bx0 > $ax1 && $bx0 - $ax1 < $space && min($ay1, $by1) > max($ay0, $by0)} {
                dict set fills [list $net $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] 1
            }
            if {$by0 > $ay1 && $by0 - $ay1 < $space && min($ax1, $bx1) > max($ax0, $bx0)} {
                dict set fills [list $net [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] 1
            }
        }
    }
    # A gap that one shape of the net already covers (the plates of a stripe's own vias, which stand
    # apart inside it) is no gap. A fill keeps the spacing from every shape of another net and from
    # blocks, fills included.
    set added 0
    set refused {}
    foreach fill [dict keys $fills] {
        lassign $fill net x0 y0 x1 y1
        set covered 0
        foreach key [tm1_gap_cells $x0 $y0 $x1 $y1 $cell] {
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach rect [dict get $buckets $key] {
                lassign $rect other u0 v0 u1 v1
                if {$other eq $net && $u0 <= $x0 && $u1 >= $x1 && $v0 <= $y0 && $v1 >= $y1} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                break
            }
        }
        if {$covered} {
            continue
        }
        set clear 1
        foreach key [tm1_gap_cells [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}] $cell] {
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach rect [dict get $buckets $key] {
                lassign $rect other u0 v0 u1 v1
                if {$other eq $net} {
                    continue
                }
                set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
                set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
                if {double($dx) * $dx + double($dy) * $dy < double($space) * $space} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                break
            }
        }
        set where [format "%s %.3f %.3f %.3f %.3f um" $net [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        if {!$clear} {
            lappend refused $where
            continue
        }
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $y1 STRIPE
        foreach key [tm1_gap_cells $x0 $y0 $x1 $y1 $cell] {
            dict lappend buckets $key [list $net $x0 $y0 $x1 $y1]
        }
        utl::info FLW 846 "TopMetal1 gap of one net filled: $where"
        incr added
    }
    if {[llength $refused]} {
        utl::warn FLW 847 "[llength $refused] TopMetal1 gaps of one net left open for their spacing to another net, the first\
            twenty: [lrange $refused 0 19]"
    }
    utl::info FLW 848 "$added TopMetal1 gaps between shapes of one net filled"
    return $added
}
