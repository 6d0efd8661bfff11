source flow/lib/scan_replace.tcl

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rows alternate, so every second row edge carries VSS.
proc ground_edge {y} {
    set block [ord::get_db_block]
    set pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set bottom [[$block getCoreArea] yMin]
    return [expr {$bottom + $pair * round(double($y - $bottom) / $pair)}]
}

proc site_edge {x} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set left [[$block getCoreArea] xMin]
    return [expr {$left + $site * round(double($x - $left) / $site)}]
}

proc row_edge_below {y} {
    set block [ord::get_db_block]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set bottom [[$block getCoreArea] yMin]
    return [expr {$bottom + $row * (($y - $bottom) / $row)}]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance matches $pattern"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# LANES
# Four lanes in a row along the south edge, lane 0 at the west, 20 um apart and five rows above the
# core's edge, with equal margins at both ends.
set channel [dbu 20.0]
set south_margin [expr {5 * $row_height}]
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cal_lane"} {
        lappend names [$inst getName]
    }
}
set lanes [lmap name [lsort $names] {$block findInst $name}]
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set x [site_edge [expr {[$core xMin] + ([$core dx] - 4 * $lane_width - 3 * $channel) / 2}]]
foreach lane $lanes {
    $lane setOrient R0
    $lane setLocation $x [expr {[$core yMin] + $south_margin}]
    $lane setPlacementStatus FIRM
    set x [expr {$x + $lane_width + $channel}]
}
set strip_bottom [expr {[$core yMin] + $south_margin + $lane_height}]

# TOP STRIP
# A VDD band of six rows along the north edge holds the lane capture register, the clamps, the bypass and the
# output stage. Below it the VDD_EQ region holds the equalizer and its ring over the east 71% of the strip.
# The equalizer alone fills about 70% of the region, so the band is kept to what its cells need. The coefficient table stands west of it on VDD, above the register port.
# The region's edges lie on rails of VSS, which both domains share. Six VDD rows run under the region,
# so that the rails over the channels stay whole and a pair of TopMetal2 straps fits between the lanes
# and the region.
set region_bottom [ground_edge [expr {$strip_bottom + 6 * $row_height}]]
set band_bottom [ground_edge [expr {[$core yMax] - 6 * $row_height}]]
set region_west [site_edge [expr {[$core xMin] + [$core dx] * 29 / 100}]]
set region_east [site_edge [expr {[$core xMax] - [dbu 10.0]}]]

# RESET SYNCHRONIZER
# The synchronized clk_adc reset reaches every register of the strip and the lanes' north pins, so its
# synchronizer stands in the VDD rows over the middle channel rather than by its pin on the south edge.
set x [site_edge [expr {([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2}]]
set y [expr {$strip_bottom + 2 * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_rst_adc_sync/* [$inst getName]]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# ISOLATION REGISTER
# The isolation enable reaches every correction clamp, and from the register port's corner its tree
# arrived there 0.65 ns after the corrections themselves (dec_data, -0.42 ns in run pa3). Its register
# stands over the middle channel too, two rows above the synchronizer. Its other loads have more
# than 1.2 ns to spare.
set y [expr {$strip_bottom + 4 * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_ctrl_regs/isolate* [$inst getName]]} {
        $inst setOrient $orient
        $inst setLocation [site_edge [expr {([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2}]] $y
        $inst setPlacementStatus FIRM
    }
}

# STREAM REGISTERS
# During global placement the bypass line's last stage and the output register of each lane stand in
# the strip above their lane, a row of 16 flops each around the lane's centre, LSB to the west. Left
# free, the output stage's subtractors spread over 2,500 um between the north band, the strip and the
# east column (dec_data, -0.57 ns in run pa1). The scan hook after global placement frees them again.
set stream_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_eq_bypass/data\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
        dict set stream_flops 1,$bit $inst
    } elseif {[regexp {^u_out_stage/dec_data\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
        dict set stream_flops 3,$bit $inst
    }
}
foreach row_index {1 3} {
    set y [expr {$strip_bottom + $row_index * $row_height}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
        }
    }
    foreach lane $lanes index {0 1 2 3} {
        set flops {}
        set width 0
        for {set bit [expr {16 * $index}]} {$bit < 16 * $index + 16} {incr bit} {
            set inst [dict get $stream_flops $row_index,$bit]
            lappend flops $inst
            incr width [[$inst getMaster] getWidth]
        }
        set box [$lane getBBox]
        set x [site_edge [expr {([$box xMin] + [$box xMax] - $width) / 2}]]
        foreach inst $flops {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
}
utl::info FLW 908 "[dict size $stream_flops] stream flops held above their lanes"

# SRAMS
# Both stand unturned below the band with their pin edge facing south into their logic, the lower
# edge on a row edge.
set ring [find_macro u_eq_core/*]
$ring setOrient R0
$ring setLocation [site_edge [expr {($region_west + $region_east - [[$ring getMaster] getWidth]) / 2}]] \
    [row_edge_below [expr {$band_bottom - [[$ring getMaster] getHeight]}]]
$ring setPlacementStatus FIRM

# The table is 784 um wide and the region starts 809 um from the core's west edge, so the 40 um channel
# before the region would put the table 16 um beyond the core. It stands on the core's edge instead.
set table [find_macro u_eq_coef_table/*]
$table setOrient R0
$table setLocation [expr {max([$core xMin], [site_edge [expr {$region_west - [dbu 40.0] - [[$table getMaster] getWidth]}]])}] \
    [row_edge_below [expr {$band_bottom - [[$table getMaster] getHeight]}]]
$table setPlacementStatus FIRM

# KEEP-OUTS
# Three rows along each pin edge and ten sites at the ends, none on the band side. Whole rows and sites
# keep the legalizer on its grid beside them.
foreach sram [list $ring $table] {
    set box [$sram getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - 10 * $site_width}] [expr {[$box yMin] - 3 * $row_height}] \
        [expr {[$box xMax] + 10 * $site_width}] [$box yMax]
}

# VDD_EQ REGION
# An exclusive fence: the equalizer's cells stay inside and no VDD cell enters.
set region [odb::dbRegion_create $block VDD_EQ]
odb::dbBox_create $region $region_west $region_bottom $region_east $band_bottom
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region VDD_EQ]
set members 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match u_eq_core/* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 902 "VDD_EQ region holds $members cells"

# PINS
source flow/accordion_cal/pins.tcl
