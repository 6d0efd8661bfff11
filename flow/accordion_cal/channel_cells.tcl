# CELLS BESIDE THE LANES
# The lanes block Metal1 to Metal5, so a cell that placement or repair leaves in a channel between lanes
# or in a margin at either end reaches the strip only through 20 um of routing, and a net between two
# channels has no way across a lane (3,300 overflowed edges at global route, run top_r1). Such cells
# are moved straight north onto the strip's first row before legalization. Blockages cannot do this,
# because global placement counts them against the VDD_EQ region's area wherever they stand
# (GPL-0301). The south margin goes too: its 19 um filled with the chop generators, their scan chain
# and repair buffers, and 255 nets spilled from it across the lanes (run top_r5). Diodes stay at their
# pins, and members of the VDD_EQ group are left to legalization inside their fence.
proc lift_channel_cells {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set lane_bottom ""
    set strip_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cal_lane"} {
            set box [$inst getBBox]
            set lane_bottom [expr {$lane_bottom eq "" ? [$box yMin] : min($lane_bottom, [$box yMin])}]
            set strip_bottom [expr {$strip_bottom eq "" ? [$box yMax] : max($strip_bottom, [$box yMax])}]
        }
    }
    set left [$core xMin]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set first_row [expr {[$core yMin] + $row_height * (($strip_bottom - [$core yMin] + $row_height - 1) / $row_height)}]
    set lifted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getName] eq "sg13g2_antennanp" || [$inst getGroup] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle < $strip_bottom} {
            set x [expr {$left + $site_width * (([$box xMin] - $left) / $site_width)}]
            $inst setLocation $x $first_row
            incr lifted
        }
    }
    utl::info FLW 913 "$lifted cells beside the lanes moved onto the strip"
}
