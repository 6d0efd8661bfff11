# EAST AND WEST EDGES
# The top is placed against an abstract whose obstructions end at the core's east and west edges, and
# every signal pin sits on the north or south edge. The router once took a tie net along the 0.96 um
# strip between the core and the die's east edge, which the abstract does not show, so the strips on
# both sides are closed to Metal1 to Metal5 until detailed routing is done (detail_route.tcl).
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
    odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
}
