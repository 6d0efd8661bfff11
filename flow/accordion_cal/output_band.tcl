# OUTPUT STAGE HELD IN THE NORTH BAND
# The band north of the VDD_EQ region holds the output register, its select gates and the clamps, and
# stands about 90% full after placement. The tree's buffers and the repair after it fill it up, and the
# legalizations of the tree stage then moved select gates 350 to 600 um into the band over the lanes
# (top_s9: u_out_stage/_318_ from 1,291 / 1,384 um to 1,038 / 1,043 um, _320_ to 1,583 / 1,070 um), so
# that each path from the clamps into dec_data crossed the region twice (-1.50 ns at slow before the
# ECO). While this file is loaded, every legalization holds the output stage's and the clamps' cells that
# stood in the band when it was loaded (FIRM), as long as they keep their master and place, and moves
# other cells instead, unless that leaves a cell no site (below). A cell that has moved since is left to the legalizer: held where adoption had put
# it inside the fence, u_eq_clamp/place5596 kept the band row's orientation on a row of the other kind
# and shorted VDD_EQ to VSS (top_t9).
set block [ord::get_db_block]
set band_bottom [[lindex [[$block findRegion VDD_EQ] getBoundaries] 0] yMax]
set ::output_band_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $band_bottom
            || !([string match u_out_stage/* $name] || [string match u_eq_clamp/* $name])} {
        continue
    }
    lappend ::output_band_cells [list $name [[$inst getMaster] getName] [$inst getLocation]]
}
utl::info FLW 818 "[llength $::output_band_cells] cells of the output stage and the clamps held in the north band"

# CELLS OF OTHER LOGIC IN THE BAND
# Between the two SRAMs the band is closed on every side: the keep-outs over the SRAMs east and west, the
# fence south and the die edge north. The repairs of the tree stage put buffers of other logic into it
# (top_t13: 99 cells of u_ctrl_regs, u_gain_ref2, u_eq_coef_table and top-level fanout and wire buffers,
# with the band at 101.9% of its rows), and the legalization with the output stage held then found no
# site for 6 cells. Before each legalization, while the band stands over 95% full, the cells there that
# are not the output stage, the clamps, the bypass, the equalizer's or a clock tree's go to the band over
# the lanes below the fence at the same x, where the legalizer gives them a site.
proc band_segment {block} {
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set west [$fence xMin]
    set east [$fence xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < [$fence yMin]} {
            continue
        }
        # a macro in the north strip: the segment lies east of the western one and west of the eastern one
        if {[$box xMax] <= [$fence xMin] + ([$fence xMax] - [$fence xMin]) / 4} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    return [list $west [$fence yMax] $east [[$block getDieArea] yMax]]
}

proc band_member {inst} {
    set name [$inst getName]
    if {[regexp {^(u_out_stage|u_eq_clamp|u_eq_bypass|u_eq_core)/} $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match clk* [lindex [split $name /] end]]
}

proc clear_output_band {} {
    set block [ord::get_db_block]
    lassign [band_segment $block] x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set rows [expr {$rows + double(min([$box xMax], $x1) - max([$box xMin], $x0)) * [$box dy]}]
        }
    }
    set area 0.0
    set others {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock] || $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || [$inst isFixed]} {
            continue
        }
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        if {![band_member $inst]} {
            lappend others $inst
        }
    }
    if {$rows <= 0 || $area <= 0.95 * $rows || ![llength $others]} {
        return
    }
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $others {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {[$fence yMin] - 2 * $row_height}]
    }
    utl::info FLW 833 [format "output band at %.1f%% of its rows: %d cells of other logic moved below the fence" \
        [expr {100.0 * $area / $rows}] [llength $others]]
}

if {[info commands ::unheld_detailed_placement] eq ""} {
    rename ::detailed_placement ::unheld_detailed_placement
    proc ::detailed_placement {args} {
        set block [ord::get_db_block]
        clear_output_band
        set held {}
        foreach item $::output_band_cells {
            lassign $item name master location
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master
                    && [$inst getLocation] eq $location} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        set failed [catch {::unheld_detailed_placement {*}$args} message options]
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        # Should the held cells still leave another cell no site, the legalization runs once more with
        # nothing held (on top_t13's tree, before the band was cleared, that moved 1,948 cells over 50 um,
        # against 593 on top_t12's, and fed the congestion south of the coefficient table).
        if {$failed && [llength $held]} {
            utl::warn FLW 832 "legalization failed with [llength $held] output-band cells held ($message);\
                again with none held"
            set failed [catch {::unheld_detailed_placement {*}$args} message options]
        }
        return -options $options $message
    }
}
