# DENSE BINS OUTSIDE THE FENCE
# The detailed route of top_r18c stalled at 214 violations after 15 iterations (two hours, stopped), nearly all
# of them shorts and spacing on Metal2 in two spots of the west strip at the fence's west edge under
# the coefficient table (x 600 to 800 um, y 1,200 to 1,310 um), where the isolation clamps and the
# table's repair buffers stand. Utilization does not single those spots out (134 bins of 25 um outside
# the fence are fuller than 70%), but pin density does: the five densest 25 um bins of the die, 169 to
# 219 signal pins each, are the two spots. Cells outside the fence in a bin with more signal pins per
# square micron than the limit get one free site on each side while the placement is legalized again,
# so that they spread into the rows around them; the padding is taken off afterwards.
proc dense_bin_cells {bin_um limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set bin [expr {int($bin_um * $micron)}]
    set group [$block findGroup VDD_EQ]
    set area [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] eq $group || [$inst getPlacementStatus] ni {PLACED LOCKED}
            || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]]
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                incr pins
            }
        }
        dict incr area $key $pins
        dict lappend members $key $inst
    }
    set cells {}
    set bins 0
    set full [expr {double($bin_um) * $bin_um}]
    dict for {key sum} $area {
        if {$sum / $full > $limit} {
            incr bins
            lappend cells {*}[dict get $members $key]
        }
    }
    utl::info FLW 985 "[llength $cells] cells outside the fence in $bins bins of $bin_um um with over $limit signal pins per um2"
    return $cells
}

proc spread_dense_bins {bin_um limit} {
    set cells [dense_bin_cells $bin_um $limit]
    if {![llength $cells]} {
        return
    }
    set insts [lmap inst $cells {sta::find_instance [$inst getName]}]
    set_placement_padding -instances $insts -left 1 -right 1
    set failed [catch {detailed_placement} message]
    set_placement_padding -instances $insts -left 0 -right 0
    if {$failed} {
        utl::warn FLW 986 "legalization with the padding failed ($message); the placement is legalized without it"
        detailed_placement
    }
    # Legalization takes the rows under the ring's keep-out for free sites (flow/accordion_cal/domains.tcl).
    foreach rows_below {6 12 18} {
        if {![llength [off_row_cells]]} {
            break
        }
        return_off_row_cells $rows_below
        detailed_placement
    }
    dense_bin_cells $bin_um $limit
}
