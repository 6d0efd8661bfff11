# SUPPLY SPINES
# Fed only at the north taps, the lanes' current reached the strip through the one trunk of each channel
# and margin, and the VDD_EQ region held no VDD or VSS path northwards: VSS dropped 32% through a single
# trunk beside the region (run top_r12c). Three kinds of shapes on TopMetal1 and TopMetal2 close that
# path, none of them on a routing layer:
# - bridges carry each lane's TopMetal1 supply pins north from the lane's edge to the pair of straps
#   between the lanes and the region;
# - spines run from that pair through the strip to the north taps, in the space between the region's
#   and the band's own stripes;
# - each tap is widened into a pad that reaches as far towards the neighbouring straps as TopMetal2's
#   spacing allows, so that the spines join it with many vias.
# The flow sources this inside a procedure, so the state that the procedures below share is global.
global tm1 tm2 via tm1_space tm1_shapes stubs stacks removed vias grid cuts skipped via_space via_outline_cache
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_space [expr {round(1.7 * $dbu)}]
set tm2_space [expr {round(2.1 * $dbu)}]
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um keep 5 um apart (TM2.bR):
# the 110 um VDD pads stood 2.1 um from the straps above and below them (13 TM2.bR, run top_r14b).
set tm2_wide_space [expr {round(5.1 * $dbu)}]
# The kit's manufacturing grid. Every via and shape placed here lies on it: stacks copied to stripe
# centres off it, and cuts tiled from pads off it, put about 5,000 cuts and 600 metal edges off the grid
# and made overlapping cuts of different sizes (run top_r14b).
set grid [expr {round(0.005 * $dbu)}]
proc snap {value} {
    global grid
    return [expr {$grid * round(double($value) / $grid)}]
}
proc snap_up {value} {
    global grid
    return [expr {$grid * int(ceil(double($value) / $grid))}]
}
set core [$block getCoreArea]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]

# Shapes of every supply net on one layer: {net x0 y0 x1 y1 box}. A via counts with its whole outline.
proc layer_shapes {layer} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $layer} {
                    continue
                }
                lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
            }
        }
    }
    return $shapes
}

# Parts of the span x0..x1 that keep the given spacing from every shape crossing y0..y1.
proc free_spans {shapes x0 x1 y0 y1 space} {
    set blocked {}
    foreach shape $shapes {
        lassign $shape - u0 v0 u1 v1
        if {$v1 + $space <= $y0 || $v0 - $space >= $y1 || $u1 + $space <= $x0 || $u0 - $space >= $x1} {
            continue
        }
        lappend blocked [list [expr {$u0 - $space}] [expr {$u1 + $space}]]
    }
    set spans {}
    set left $x0
    foreach range [lsort -integer -index 0 $blocked] {
        lassign $range b0 b1
        if {$b0 > $left} {
            lappend spans [list $left [expr {min($b0, $x1)}]]
        }
        set left [expr {max($left, $b1)}]
    }
    if {$left < $x1} {
        lappend spans [list $left $x1]
    }
    return $spans
}

# TopVia2 cuts over the overlap of a TopMetal1 shape and a TopMetal2 shape, tiled from the flow's own
# single-cut via at a 2 um pitch (cut 0.9 um, spacing 1.06 um).
proc add_vias {swire via x0 y0 x1 y1} {
    set pitch [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set half [expr {round(1.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set count 0
    for {set x [snap_up [expr {$x0 + $half}]]} {$x + $half <= $x1} {incr x $pitch} {
        for {set y [snap_up [expr {$y0 + $half}]]} {$y + $half <= $y1} {incr y $pitch} {
            incr count [place_via $swire $via $x $y]
        }
    }
    return $count
}

# VIAS ALREADY THERE
# Each via of the supply nets north of the lanes, filed by the layer it starts on in cells of 10 um:
# TopVia2 by its cut, the others by their whole outline. A via placed here keeps that layer's spacing
# from all of them, so that a stack copied onto a stripe next to one of the grid's own stacks, or a cut
# tiled where the grid already has one, is left out (overlapping cuts, run top_r14b).
set via_space [dict create]
foreach {layer space} {Metal1 0.3 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.5 TopMetal1 1.1} {
    dict set via_space $layer [expr {round($space * $dbu)}]
}
set via_outline_cache [dict create]
set skipped 0

# Outlines of a via placed at (x, y): {layer x0 y0 x1 y1}, one for the via.
proc via_outline {via x y} {
    global via_outline_cache
    set name [$via getName]
    if {![dict exists $via_outline_cache $name]} {
        set bottom [[$via getBottomLayer] getName]
        set u0 {}
        foreach box [$via getBoxes] {
            if {$bottom eq "TopMetal1" && [[$box getTechLayer] getType] ne "CUT"} {
                continue
            }
            if {$u0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] u0 v0 u1 v1
            } else {
                set u0 [expr {min($u0, [$box xMin])}]
                set v0 [expr {min($v0, [$box yMin])}]
                set u1 [expr {max($u1, [$box xMax])}]
                set v1 [expr {max($v1, [$box yMax])}]
            }
        }
        dict set via_outline_cache $name [list $bottom $u0 $v0 $u1 $v1]
    }
    lassign [dict get $via_outline_cache $name] bottom u0 v0 u1 v1
    return [list $bottom [expr {$x + $u0}] [expr {$y + $v0}] [expr {$x + $u1}] [expr {$y + $v1}]]
}

proc outline_cells {x0 y0 x1 y1} {
    set cell [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set found {}
    for {set i [expr {int(floor(double($x0) / $cell))}]} {$i <= int(floor(double($x1) / $cell))} {incr i} {
        for {set j [expr {int(floor(double($y0) / $cell))}]} {$j <= int(floor(double($y1) / $cell))} {incr j} {
            lappend found $i,$j
        }
    }
    return $found
}

proc file_via {via x y} {
    global cuts
    lassign [via_outline $via $x $y] layer x0 y0 x1 y1
    foreach key [outline_cells $x0 $y0 $x1 $y1] {
        dict lappend cuts $layer,$key [list $x0 $y0 $x1 $y1]
    }
}

proc unfile_via {via x y} {
    global cuts
    lassign [via_outline $via $x $y] layer x0 y0 x1 y1
    foreach key [outline_cells $x0 $y0 $x1 $y1] {
        if {[dict exists $cuts $layer,$key]} {
            dict set cuts $layer,$key [lsearch -all -inline -not -exact [dict get $cuts $layer,$key] [list $x0 $y0 $x1 $y1]]
        }
    }
}

proc via_fits {via x y} {
    global cuts via_space
    lassign [via_outline $via $x $y] layer x0 y0 x1 y1
    set space [dict get $via_space $layer]
    foreach key [outline_cells [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]] {
        if {![dict exists $cuts $layer,$key]} {
            continue
        }
        foreach other [dict get $cuts $layer,$key] {
            lassign $other u0 v0 u1 v1
            if {$u0 < $x1 + $space && $u1 > $x0 - $space && $v0 < $y1 + $space && $v1 > $y0 - $space} {
                return 0
            }
        }
    }
    return 1
}

# Places the via if it keeps its spacing, and files it. Returns 1 if placed.
proc place_via {swire via x y} {
    global skipped
    if {![via_fits $via $x $y]} {
        incr skipped
        return 0
    }
    odb::dbSBox_create $swire $via $x $y STRIPE
    file_via $via $x $y
    return 1
}

set via {}
foreach candidate [$block getVias] {
    if {[$candidate getBottomLayer] eq $tm1 && [$candidate getTopLayer] eq $tm2 \
            && [string match *_2200_2200_1_1_* [$candidate getName]]} {
        set via $candidate
    }
}
if {$via eq ""} {
    utl::error FLW 931 "no single-cut TopVia2 via of the grid to copy"
}

# Same-net TopMetal2 straps, and the pair between the lanes and the region.
proc straps {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "cal_lane"} {
        lappend lanes $inst
    }
}
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set gap_strap {}
foreach name {VDD VSS} {
    foreach strap [straps [$block findNet $name] $tm2] {
        if {[lindex $strap 1] > $lane_top && [lindex $strap 3] < [$fence yMin]} {
            dict set gap_strap $name $strap
        }
    }
    if {![dict exists $gap_strap $name]} {
        utl::error FLW 932 "$name has no TopMetal2 strap between the lanes and the region"
    }
}

# The supply vias north of the lanes' edge, filed for the spacing test.
set cuts [dict create]
set filed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMax] < $lane_top - 5 * $dbu} {
                continue
            }
            set box_via [$box getBlockVia]
            if {$box_via eq "NULL"} {
                set box_via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            file_via $box_via $x $y
            incr filed
        }
    }
}
utl::info FLW 942 "$filed supply vias north of the lanes filed for the spacing test"

# TAP PADS
# Each tap is widened into a pad of the width that the taps were placed for, reaching to the TopMetal2
# spacing from the nearest other net's strap above and below, and within the core.
set tm2_shapes [layer_shapes $tm2]
set pads {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set x0 [expr {$centre - [dict get $tap_pad_width $name] / 2}]
        set x1 [expr {$centre + [dict get $tap_pad_width $name] / 2}]
        set bottom [$core yMin]
        set top [$core yMax]
        set space [expr {$x1 - $x0 > 50 * $dbu ? $tm2_wide_space : $tm2_space}]
        foreach shape $tm2_shapes {
            lassign $shape other u0 v0 u1 v1
            if {$other eq $name || $u1 + $space <= $x0 || $u0 - $space >= $x1} {
                continue
            }
            if {$v1 <= [$box yMin]} {
                set bottom [expr {max($bottom, $v1 + $space)}]
            } elseif {$v0 >= [$box yMax]} {
                set top [expr {min($top, $v0 - $space)}]
            }
        }
        set bottom [snap_up $bottom]
        set top [expr {$grid * int(floor(double($top) / $grid))}]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tm2 $x0 $bottom $x1 $top
        $bpin setPlacementStatus FIRM
        odb::dbSBox_create $wire $tm2 $x0 $bottom $x1 $top STRIPE
        lappend pads [list $name $x0 $bottom $x1 $top]
    }
}
foreach pad $pads {
    lassign $pad name x0 y0 x1 y1
    foreach other $pads {
        lassign $other other_name u0 v0 u1 v1
        if {$other_name ne $name && $u0 < $x1 + $tm2_space && $u1 > $x0 - $tm2_space \
                && $v0 < $y1 + $tm2_space && $v1 > $y0 - $tm2_space} {
            utl::error FLW 933 "the $name pad at x [expr {$x0 / $dbu}] um meets a $other_name pad"
        }
    }
}

# SHORT STRIPES IN THE GAP AND THE BAND
# The core grid's TopMetal1 stripes in the gap between the lanes and the region, and in the band north of
# the region, stand every 10.5 um. One that stands in the way of a bridge or spine goes, with its via
# stacks down to the rows, whose rails keep the stripes that are left.
set gap_top [$fence yMin]
set zones [dict create gap [list $lane_top $gap_top] band [list [expr {[$fence yMax] - $dbu}] [expr {[$core yMax] + $dbu}]]]
set stubs {}
set owner {}
set stacks {}
set shapes [layer_shapes $tm1]
foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1 box
    if {[$box isVia] || [lsearch {VDD VSS} $name] < 0} {
        continue
    }
    set zone {}
    dict for {candidate span} $zones {
        if {$y0 >= [lindex $span 0] && $y1 <= [lindex $span 1]} {
            set zone $candidate
            lassign $span bottom top
        }
    }
    if {$zone eq ""} {
        continue
    }
    set parts [list $box]
    foreach swire [[[$box getSWire] getNet] getSWires] {
        foreach part [$swire getWires] {
            if {[$part yMin] < $bottom || [$part yMax] > $top || $part eq $box} {
                continue
            }
            set stacked [expr {[$part xMin] >= $x0 - $dbu && [$part xMax] <= $x1 + $dbu \
                && ([$part isVia] || [lsearch {Metal1 TopMetal2} [[$part getTechLayer] getName]] < 0)}]
            if {$stacked} {
                lappend parts $part
                dict set owner $part $box
            }
        }
    }
    dict set owner $box $box
    dict set stubs $box $parts

    # Each net's via stack down to the zone's rails, taken from its first short stripe there, as offsets
    # from the stripe's centre. A bridge or stripe that passes over the zone gets the same stack.
    if {[dict exists $stacks $name,$zone]} {
        continue
    }
    set centre [snap [expr {($x0 + $x1) / 2}]]
    set stack {}
    foreach part [lrange $parts 1 end] {
        if {[$part isVia]} {
            set part_via [$part getBlockVia]
            if {$part_via eq "NULL" || [$part_via getTopLayer] eq $tm2} {
                continue
            }
            lassign [$part getViaXY] x y
            lappend stack [list via $part_via [expr {$x - $centre}] $y]
        } else {
            lappend stack [list wire [$part getTechLayer] [expr {[$part xMin] - $centre}] [$part yMin] \
                [expr {[$part xMax] - $centre}] [$part yMax]]
        }
    }
    dict set stacks $name,$zone $stack
}

set tm1_shapes {}
foreach shape $shapes {
    set box [lindex $shape 5]
    lappend tm1_shapes [concat $shape [list [expr {[dict exists $owner $box] ? [dict get $owner $box] : ""}]]]
}

# TopVia2 cuts wherever the span crosses a TopMetal2 strap or pad of its own net. A pad contains its
# strap, so overlapping crossings are merged first.
proc crossing_vias {wire net x0 x1 y0 y1} {
    global tm2 via
    set crossings {}
    foreach strap [straps $net $tm2] {
        lassign $strap u0 v0 u1 v1
        if {$u0 <= $x0 && $u1 >= $x1 && $v1 > $y0 && $v0 < $y1} {
            lappend crossings [list [expr {max($v0, $y0)}] [expr {min($v1, $y1)}]]
        }
    }
    set merged {}
    foreach crossing [lsort -integer -index 0 $crossings] {
        lassign $crossing v0 v1
        if {[llength $merged] > 0 && $v0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($v1, [lindex $merged end 1])}]
        } else {
            lappend merged [list $v0 $v1]
        }
    }
    set count 0
    foreach crossing $merged {
        incr count [add_vias $wire $via $x0 [lindex $crossing 0] $x1 [lindex $crossing 1]]
    }
    return $count
}

# A TopMetal1 stripe of the net, which may cover shapes of its own net within its width and removes
# short stripes in its way (with keep_others, only those of its own net). Returns 0 where anything else
# stands closer than TopMetal1's spacing. With merge_own, the stripe also joins shapes of its own net that
# reach beyond its width (a spine over the bridges of its net).
proc place_stripe {name x0 x1 y0 y1 {keep_others 0} {merge_own 0}} {
    global tm1_shapes stubs stacks tm1_space tm1 removed vias
    set in_way {}
    foreach shape $tm1_shapes {
        lassign $shape other u0 v0 u1 v1 - key
        if {$v1 + $tm1_space <= $y0 || $v0 - $tm1_space >= $y1 || $u1 + $tm1_space <= $x0 || $u0 - $tm1_space >= $x1} {
            continue
        }
        if {$other eq $name && (($u0 >= $x0 && $u1 <= $x1) || ($merge_own && $key eq ""))} {
            continue
        }
        if {$key eq "" || ($keep_others && $other ne $name)} {
            return 0
        }
        lappend in_way $key
    }
    foreach key [lsort -unique $in_way] {
        foreach part [dict get $stubs $key] {
            if {[$part isVia]} {
                set part_via [$part getBlockVia]
                if {$part_via eq "NULL"} {
                    set part_via [$part getTechVia]
                }
                unfile_via $part_via {*}[$part getViaXY]
            }
            odb::dbSBox_destroy $part
        }
        set tm1_shapes [lsearch -all -inline -not -index 6 -exact $tm1_shapes $key]
        incr removed
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $tm1 $x0 $y0 $x1 $y1 STRIPE
    lappend tm1_shapes [list $name $x0 $y0 $x1 $y1 {} {}]
    # The stack goes to the stripe's centre on the grid. A rail where any via of the stack would come
    # closer than its spacing to a via already there keeps none of it: the grid's own stack there, or
    # the other net's, already stands in the way.
    set centre [snap [expr {($x0 + $x1) / 2}]]
    set parts [concat [dict get $stacks $name,gap] [dict get $stacks $name,band]]
    set blocked {}
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            lassign $part - part_via dx y
            if {$y > $y0 && $y < $y1 && ![via_fits $part_via [expr {$centre + $dx}] $y]} {
                lappend blocked $y
            }
        }
    }
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            lassign $part - part_via dx y
            if {$y > $y0 && $y < $y1 && $y ni $blocked} {
                place_via $wire $part_via [expr {$centre + $dx}] $y
            }
        } else {
            lassign $part - layer dx0 v0 dx1 v1
            if {$v0 >= $y0 && $v1 <= $y1 && [llength [lmap y $blocked {expr {$y >= $v0 && $y <= $v1 ? $y : [continue]}}]] == 0} {
                odb::dbSBox_create $wire $layer [expr {$centre + $dx0}] $v0 [expr {$centre + $dx1}] $v1 STRIPE
            }
        }
    }
    incr ::skipped_rails [llength [lsort -unique $blocked]]
    incr vias [crossing_vias $wire $net $x0 $x1 $y0 $y1]
    return 1
}

# Stripes in every span under the pads that is free apart from short stripes and shapes of the same net,
# which the stripes join (the net's bridges).
proc place_spines {name x0 x1 y0 y1} {
    global tm1_shapes tm1_space
    set fixed [lsearch -all -inline -not -index 0 -exact [lsearch -all -inline -index 6 -exact $tm1_shapes {}] $name]
    set count 0
    foreach span [free_spans $fixed $x0 $x1 $y0 $y1 $tm1_space] {
        lassign $span s0 s1
        if {$s1 - $s0 >= round(2.2 * [[ord::get_db_block] getDbUnitsPerMicron])} {
            incr count [place_stripe $name $s0 $s1 $y0 $y1 0 1]
        }
    }
    return $count
}

set removed 0
set vias 0
set ::skipped_rails 0
# BRIDGES
# Each lane supply pin that reaches the lane's north edge is carried on to its net's gap strap. A bridge
# as narrow as the pin met the strap with two TopVia2 cuts, which took 8 mV of VDD drop at the busiest
# pins (run top_r13). So a bridge is made as wide as the neighbours allow without taking other nets'
# short stripes, and reaches the top of the strap at the width that the final stage gives it.
set bridges 0
set wide_bridges 0
set strap_half [expr {round(3.2 * $dbu)}]
set bridge_margins [lmap margin {4.0 3.0 2.0 1.0} {expr {round($margin * $dbu)}}]
set done {}
foreach lane $lanes {
    set origin [$lane getLocation]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {VDD VSS} [$net getName]] < 0} {
            continue
        }
        set name [$net getName]
        lassign [dict get $gap_strap $name] - strap_bottom - strap_top
        set bridge_top [expr {max($strap_top, ($strap_bottom + $strap_top) / 2 + $strap_half)}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x0 [expr {[lindex $origin 0] + [$geometry xMin]}]
                set x1 [expr {[lindex $origin 0] + [$geometry xMax]}]
                set y1 [expr {[lindex $origin 1] + [$geometry yMax]}]
                if {[$geometry getTechLayer] ne $tm1 || $y1 != $lane_top || $x1 - $x0 < round(2.2 * $dbu) \
                        || [dict exists $done $x0]} {
                    continue
                }
                dict set done $x0 1
                set placed 0
                foreach margin $bridge_margins {
                    set placed [place_stripe $name [expr {$x0 - $margin}] [expr {$x1 + $margin}] $lane_top $bridge_top 1]
                    if {$placed} {
                        break
                    }
                }
                if {!$placed} {
                    set placed [place_stripe $name $x0 $x1 $lane_top $strap_top]
                }
                incr bridges $placed
                incr wide_bridges [expr {$placed && $margin > 0}]
            }
        }
    }
}
utl::info FLW 934 "$bridges bridges from the lanes' supply pins to the gap straps, $wide_bridges of them widened"

# SPINES
# Under each pad, from the net's gap strap to the pad's top, in the spans that the bridges leave free. The
# gap strap of VSS lies below that of VDD, so a VSS spine crosses the rows where the VDD bridges run: with
# the spines placed first, the VDD pins of the lanes under VSS pads got no bridge (top_t14a, with all
# sixteen pads west of the ring: 139 bridges against top_t12's 153, none on lane 1's VDD pins and 5
# between x 1,400 and 2,000 um against 25), and VDD dropped 1.245% at lane 1's north edge (top_t12:
# 0.695%).
set spines 0
foreach pad $pads {
    lassign $pad name x0 - x1 pad_top
    lassign [dict get $gap_strap $name] - strap_bottom
    incr spines [place_spines $name $x0 $x1 $strap_bottom $pad_top]
}
utl::info FLW 935 "$spines spines from the gap straps to the north pads"

# REGION VSS
# The VDD_EQ grid's VSS stripes end at the region's south edge. Each is carried down to the VSS gap
# strap, and over the band to the VSS pads above the region, so that the region's VSS grid joins the
# lanes' and the taps directly.
set extended 0
lassign [dict get $gap_strap VSS] - strap_bottom
foreach shape $tm1_shapes {
    lassign $shape name x0 y0 x1 y1 box key
    if {$name eq "VSS" && $key eq "" && $box ne "" && ![$box isVia] && abs($y0 - $gap_top) < $dbu \
            && $x0 >= [$fence xMin] && $x1 <= [$fence xMax] && ![dict exists $done $x0]} {
        dict set done $x0 1
        incr extended [place_stripe VSS $x0 $x1 $strap_bottom [expr {$y0 + $grid}]]
    }
}
set region_strap 0
foreach strap [straps [$block findNet VSS] $tm2] {
    lassign $strap u0 v0 u1 v1
    if {$v1 <= [$fence yMax] && $u0 >= [$fence xMin] && $u1 <= [$fence xMax]} {
        set region_strap [expr {max($region_strap, $v0)}]
    }
}
set band_spines 0
foreach pad $pads {
    lassign $pad name x0 - x1 pad_top
    if {$name eq "VSS" && $x0 >= [$fence xMin] && $x1 <= [$fence xMax]} {
        incr band_spines [place_spines VSS $x0 $x1 $region_strap $pad_top]
    }
}
utl::info FLW 936 "$extended VSS stripes of the region carried down to the gap strap, $band_spines spines over the band"
utl::info FLW 937 "$vias TopVia2 cuts added, $removed short stripes removed"
utl::info FLW 943 "$skipped vias and cuts left out for their spacing to vias already there, and $::skipped_rails rails of copied stacks"
source flow/accordion_cal/tm1_gaps.tcl
close_tm1_gaps
