# LANE EDGES
# The lane's abstract leaves the outer 0.96 um of its west and east edges open on Metal1 to TopMetal1,
# while the lane's own wide Metal4 shapes end there. The top's router ran Metal4 wires in that margin,
# 0.22 um from them (136 M4.e misses along lane 1's west edge, run top_r12c). The top's routing layers are
# barred from each side edge of every lane, from 0.5 um outside to the start of the abstract's own
# obstruction. No lane pin stands on a side edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outside [expr {round(0.5 * $dbu)}]
set margin [expr {round(0.96 * $dbu)}]
set count 0
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock] || [[$lane getMaster] getName] ne "cal_lane"} {
        continue
    }
    set box [$lane getBBox]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $outside}] [$box yMin] \
            [expr {[$box xMin] + $margin}] [$box yMax]
        odb::dbObstruction_create $block $layer [expr {[$box xMax] - $margin}] [$box yMin] \
            [expr {[$box xMax] + $outside}] [$box yMax]
        incr count 2
    }
}
utl::info FLW 928 "$count routing obstructions along the lanes' side edges"
