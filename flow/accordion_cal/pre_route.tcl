source flow/accordion_cal/legalize_limit.tcl
source flow/accordion_cal/output_band.tcl

# LAYER ADJUSTMENTS
# The lanes and SRAMs block Metal1 to Metal5 under them, so the top's nets share the strip north of the
# lanes and the channels. Metal2 keeps 60% of its tracks, as in the lane: with the floorplan's 35% the
# strip did not route (3,548 overflowed edges after two rounds, run top_r1). Once the lanes' and SRAMs'
# crossings were gone, the rest of the overflow lay on the horizontal layers in the strip, one or two
# tracks short on each edge where the whole stream passes the ring's west end (437 of 679, probe of
# run top_r12), so Metal3 keeps 80% and Metal5 95%. With 85% and 100% the global route of run top_r14
# ended with no overflow, but its detailed route crowded the region's west edge (1,357 of 3,032
# violations at x 800 to 1,000 um, y 1,100 to 1,200 um after five iterations) and fell by a sixth an
# iteration.
set adjustments [dict create Metal2 0.4 Metal3 0.2 Metal4 0.15 Metal5 0.05]
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
    set adjustments [dict merge $adjustments $::env(GRT_ADJUSTMENTS)]
}
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 945 "global route layer adjustments: $adjustments"
if {[info exists ::env(GRT_HOTSPOT)]} {
    # {x0 y0 x1 y1 {layer adjustment ...}} in um
    lassign $::env(GRT_HOTSPOT) x0 y0 x1 y1 hot
    dict for {layer adjustment} $hot {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    }
    utl::info FLW 946 "region adjustments over $x0 $y0 $x1 $y1 um: $hot"
}

# ROWS AT THE REGION'S WEST EDGE
# The floorplan now leaves five sites free west of the VDD_EQ region, so that the NWells of the two
# supplies keep 1.8 um apart (NW.b1). A placement made with two free sites gets its rows cut back here,
# and the cells on the cut sites are legalized with the lanes' diodes below.
set block [ord::get_db_block]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_end [expr {[$fence xMin] - 5 * $site_width}]
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $row_end && [$box xMax] < [$fence xMin] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set count [expr {($row_end - [$box xMin]) / [$row getSpacing]}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
        incr shortened
    }
}
utl::info FLW 944 "$shortened rows shortened to end five sites west of the VDD_EQ region"

# SUPPLY TAPS AND SPINES
source flow/accordion_cal/supply_taps.tcl
source flow/accordion_cal/supply_spines.tcl

# CELLS BESIDE THE LANES
source flow/accordion_cal/channel_cells.tcl
lift_channel_cells

# CELLS OFF THE ROWS AND BUFFERS ON CLAMP INPUTS
source flow/accordion_cal/domains.tcl
return_off_row_cells
set ::clamp_by_gate 1
adopt_eq_cells 1

# GROUP CELLS FAR FROM THEIR NEIGHBOURS
# GRT_RECENTRE=1 moves the VDD_EQ group's combinational cells to the median of their neighbours before
# global routing (flow/accordion_cal/recentre.tcl); always-on cells stay, since the strips west of and
# around the fence are full (with them, legalization moved cells up to 672 um). Off by default since
# top_r18g (flow/accordion_cal/config.mk).
if {[info exists ::env(GRT_RECENTRE)] && $::env(GRT_RECENTRE)} {
    source flow/accordion_cal/recentre.tcl
    recentre_cells 3 30 12 1
    detailed_placement
    if {[llength [off_row_cells]]} {
        return_off_row_cells
        detailed_placement
    }
}

# PIN-DENSE SPOTS OUTSIDE THE FENCE
# Cells outside the fence in 25 um bins with over 0.22 signal pins per square micron spread out by one
# site on each side (flow/accordion_cal/spread_hotspots.tcl): on top_r18c's tree, 833 cells in 15 bins
# before and 403 in 8 after, largest move 91 um.
source flow/accordion_cal/spread_hotspots.tcl
spread_dense_bins 25 0.22

# PORTS WITHOUT A BUFFER
source flow/accordion_cal/port_buffers.tcl
buffer_bare_outputs
buffer_bare_inputs

# THE LANES' SIDE EDGES
source flow/accordion_cal/lane_edges.tcl

# DIODES AT THE LANES' PINS
source flow/accordion_cal/lane_antennas.tcl

# INCREMENTAL ROUTES WITH OVERFLOW
# The global route may end with a few overflowed edges, which detailed routing clears, but the stock
# stage's incremental route after power recovery then stops on them (GRT-0116 at 6 edges, first try of
# run top_r14). Every incremental route of the stage accepts the same overflow as the full one.
if {[info commands ::stock_global_route] eq ""} {
    rename ::global_route ::stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::stock_global_route {*}$args
    }
}
