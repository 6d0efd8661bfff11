# VDD_EQ SUPPLY BY LOCATION
# Fill cells, diodes and any other cell that stands inside the VDD_EQ fence sit on the fence's own rails,
# so their supply pins join VDD_EQ whatever the global rules gave them, as do the group's members
# wherever they stand. global_connect runs first, and never undoes these (it leaves connected pins).
global_connect
set block [ord::get_db_block]
set eq_net [$block findNet VDD_EQ]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
set group [$block findGroup VDD_EQ]
set inside 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set within [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
                      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    if {!$within && [$inst getGroup] ne $group} {
        continue
    }
    incr inside
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne $eq_net} {
            $iterm disconnect
            $iterm connect $eq_net
            incr moved
        }
    }
}
utl::info FLW 918 "VDD_EQ supplies $inside cells inside its fence or in its group, $moved pins moved"

# WIDE SUPPLY STRAPS
source flow/accordion_cal/supply_straps.tcl
