# Replaces move_into_region from domains.tcl, so it must be sourced after that file each time.
# The original pushed every adopted cell whose x lay over a lane down to the fence's south edge,
# because it took the lanes for the ring. That put 1,195 of the 1,339 buffers adopted after global
# placement into the region's ten lowest rows (run top_l8h). Only the ring pushes a cell now, and a
# cell that already stands inside the fence keeps the place that placement or repair gave it.
set ::ring_spread 0
proc move_into_region {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set master [$inst getMaster]

    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
            && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set x [$box xMin]
        set y [$box yMin]
    } else {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst} {
                    set neighbour [[$other getInst] getBBox]
                    lappend xs [expr {([$neighbour xMin] + [$neighbour xMax]) / 2}]
                    lappend ys [expr {([$neighbour yMin] + [$neighbour yMax]) / 2}]
                }
            }
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    }

    # Below the ring and its keep-out
    # Global placement leaves many cells on the ring's pins. Pushed into one row, they jammed it and
    # the legalizer left a dozen cells off the rows (DPL-0004), so they are dealt over eight rows.
    set ring [[$block findInst u_eq_core/u_ring/u_macro] getBBox]
    if {[$ring xMin] < $x && $x < [$ring xMax] && $y > [$ring yMin] - 4 * [$site getHeight]} {
        set y [expr {[$ring yMin] - (4 + [incr ::ring_spread] % 8) * [$site getHeight]}]
    }

    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
    set x [expr {[$core xMin] + [$site getWidth] * (($x - [$core xMin]) / [$site getWidth])}]
    set y [expr {[$core yMin] + [$site getHeight] * (($y - [$core yMin]) / [$site getHeight])}]
    $inst setLocation $x $y
}
