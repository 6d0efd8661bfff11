# EDGE OBSTRUCTIONS
# The abstract counts every obstruction as occupied, so the ones that pre_global_route.tcl placed beside the
# core go once the wires stand.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
utl::info FLW 920 "$removed edge obstructions removed"
