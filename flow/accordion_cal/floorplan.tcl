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
# A VDD band of six rows along the north edge holds the lane capture register, the clamps, the bypass and
# the output stage. Below it the VDD_EQ region holds the equalizer and its ring over the east 71% of the
# strip. The coefficient table stands west of it on VDD, above the register port.
# The region's edges lie on rails of VSS, which both domains share. Eight VDD rows run under the region,
# so that the rails over the channels stay whole and a pair of TopMetal2 straps fits between the lanes
# and the region; they hold the lanes' bus and capture logic. With six rows there, the band stood 85 to
# 100% full over the lanes' pins after the ECO (run top_r18h), and the ECO's legalization put new
# buffers up to 600 um from where repair had placed them. Two more rows take about 15,000 um2 from the
# region, whose cells filled about 67% of it. Two more rows in the north band as well moved both SRAMs
# down and overflowed global routing under the table's east end (48, run top_r19a).
set south_rows 8
set north_rows $::env(NORTH_BAND_ROWS)
set region_bottom [ground_edge [expr {$strip_bottom + $south_rows * $row_height}]]
set band_bottom [ground_edge [expr {[$core yMax] - $north_rows * $row_height}]]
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

# GAIN REFERENCE REGISTERS
# Each of lanes 1 to 3 has its own copy of lane 0's window power (u_gain_ref1 to 3). Its registers stand
# in rows 3 to 6 of the band over their lane, in x order of the lane's cal_ref pins below them, so that
# the register-to-lane path stays short: with one register set beside lane 0 that path crossed the die
# and missed setup by 0.58 ns at the slow corner (make signoff, run top_s4), and its repair buffers
# found no site in the full band over lane 1. The long wire from lane 0 now comes before the registers,
# where the path has a whole cycle. Global placement works around them; the scan stitch after it
# releases them to the legalizer (gain_ref_release).
set gain_ref_rows {3 4 5 6}
foreach k {1 2 3} {
    set lane [$block findInst u_lane$k]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match u_gain_ref$k/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        # The x of the lane pin that the register's output reaches, or the lane's middle.
        set pin_x [expr {[[$lane getBBox] xMin] + [[$lane getMaster] getWidth] / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $lane} {
                    set box [$load getBBox]
                    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        lappend flops [list $pin_x $inst]
    }
    if {[llength $flops] == 0} {
        utl::error FLW 801 "no registers of u_gain_ref$k found"
    }
    set flops [lsort -integer -index 0 $flops]
    set width [[[lindex [lindex $flops 0] 1] getMaster] getWidth]
    set columns [expr {([llength $flops] + [llength $gain_ref_rows] - 1) / [llength $gain_ref_rows]}]
    set centre [expr {([lindex [lindex $flops 0] 0] + [lindex [lindex $flops end] 0]) / 2}]
    set left [site_edge [expr {$centre - $columns * $width / 2}]]
    set index 0
    foreach item $flops {
        set inst [lindex $item 1]
        set y [expr {$strip_bottom + [lindex $gain_ref_rows [expr {$index % [llength $gain_ref_rows]}]] * $row_height}]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $y} {
                set orient [$row getOrient]
            }
        }
        $inst setOrient $orient
        $inst setLocation [expr {$left + ($index / [llength $gain_ref_rows]) * $width}] $y
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 802 [format "u_gain_ref$k: %d registers placed over u_lane$k from x %.1f um" \
        [llength $flops] [expr {double($left) / [$block getDbUnitsPerMicron]}]]
}

# SRAMS
# Both stand unturned below the band with their pin edge facing south into their logic, the lower
# edge on a row edge.
# The estimate ring stands east of the region's middle by RING_EAST_SHIFT of the room between the middle
# and the region's east end (1: its keep-out at that end). The keep-out over the band above each SRAM
# leaves the output stage, the bypass and the clamps the band between the two, beside the stream's pins.
# With the ring in the middle that segment was 593 um long, and the tree stage's legalization failed
# there: at 109.4% of its rows after repair (run top_t13c), and with seven or nine rows in the band
# instead of five at 100.8% and 96.0%, since placement filled the larger band as well (top_t15a,
# top_t15b: setup -1.79 and -3.37 ns after the tree's repair, from the unheld retry). At 0.5 the band
# stood at 100.2% (top_t14b). At 0.95 its segment is 1,176 um long and stood at 88.1% after the tree's
# repair, which passed with the output stage held (top_t14a: -0.655 ns). At 1 the 2.4 um of rows left
# east of the ring's keep-out reached no VDD_EQ strap (PDN-0179), while 0.95 leaves them 29 um.
set ring [find_macro u_eq_core/*]
set ring_width [[$ring getMaster] getWidth]
set ring_middle [expr {($region_west + $region_east - $ring_width) / 2}]
set ring_east_end [expr {$region_east - 10 * $site_width - $ring_width}]
$ring setOrient R0
$ring setLocation [site_edge [expr {$ring_middle + $::env(RING_EAST_SHIFT) * ($ring_east_end - $ring_middle)}]] \
    [row_edge_below [expr {$band_bottom - [[$ring getMaster] getHeight]}]]
$ring setPlacementStatus FIRM

set table [find_macro u_eq_coef_table/*]
$table setOrient R0
# It stands as near the region as the core allows. Where that is the core's west edge, it stands flush
# with it, since rows in a narrower gap there get no power strap. It stands one row below the band: flush
# with the band, its VDD pins met only the edge of a VDD strap, and pdngen dropped all 64 of their via
# stacks (PDN-0195, run top_r13), so that the table had no VDD. One row lower, a VDD and a VSS strap
# both cross its supply pins whole.
$table setLocation [site_edge [expr {max([$core xMin], $region_west - [dbu 40.0] - [[$table getMaster] getWidth])}]] \
    [expr {[row_edge_below [expr {$band_bottom - [[$table getMaster] getHeight]}]] - $row_height}]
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

# ROWS AT THE REGION'S EDGES
# pdngen gives a whole row to the VDD_EQ grid once the row enters the region, so the rows of the strip
# that run from the core's west edge into the region carried VDD_EQ rails under VDD cells, with no VDD
# via and one VDD to VDD_EQ short (run top_r12c). Each such row is cut at the region's west edge, with
# five sites left free outside the region, so that the two rails end apart on Metal1, no cell stands
# across the fence, and the NWells of the two supplies keep 1.8 um apart (NW.b1): cells' NWell reaches
# 0.24 um past their outline, and with two sites the NWells stood 0.48 um apart (168 NW.b, run top_r14b). East of the region the rows end at the region's edge: the 9 um left to the core's
# edge reach no TopMetal1 trunk (PDN-0179), and hold no cell.
proc cut_row {row pieces} {
    set block [ord::get_db_block]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    set index 0
    foreach {left right} $pieces {
        set count [expr {($right - $left) / $spacing}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $count $spacing
            incr index
        }
    }
}
set gap [expr {5 * $site_width}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $region_bottom || [$box yMax] > $band_bottom} {
        continue
    }
    if {[$box xMin] >= $region_west && [$box xMax] <= $region_east} {
        continue
    }
    if {[$box xMax] <= $region_west || [$box xMin] >= $region_east} {
        continue
    }
    set pieces {}
    if {[$box xMin] < $region_west} {
        lappend pieces [$box xMin] [expr {$region_west - $gap}]
    }
    lappend pieces [expr {max([$box xMin], $region_west)}] [expr {min([$box xMax], $region_east)}]
    cut_row $row $pieces
    incr cut
}
utl::info FLW 927 "$cut rows cut at the VDD_EQ region's edges"

# PINS
source flow/accordion_cal/pins.tcl
