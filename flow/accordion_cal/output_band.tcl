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

if {[info commands ::unheld_detailed_placement] eq ""} {
    rename ::detailed_placement ::unheld_detailed_placement
    proc ::detailed_placement {args} {
        set block [ord::get_db_block]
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
        # With the band nearly full, the held cells can leave the others no site: on top_t13's tree the
        # repair had filled the band between the SRAMs to 102% of its rows, and the legalization failed
        # on 6 to 8 cells with the output stage held and passed without it. The legalization is then run
        # once more with nothing held.
        if {$failed && [llength $held]} {
            utl::warn FLW 832 "legalization failed with [llength $held] output-band cells held ($message);\
                again with none held"
            set failed [catch {::unheld_detailed_placement {*}$args} message options]
        }
        return -options $options $message
    }
}
