# Deliberate fault for the floorplan check: the coefficient table pushed six microns past the core's west edge.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMin] - 6 * [$block getDbUnitsPerMicron]}] [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(FAULT_OUT)
exit
