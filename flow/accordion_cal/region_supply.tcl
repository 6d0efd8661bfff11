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

# NAMES BY DOMAIN
# The power intent gives VDD_EQ to u_eq_core by instance name, and the final netlist is flat, so a cell's
# name prefix is its place in the hierarchy. Repair names a buffer after the module of the net that it
# goes on, so that some 125 buffers on VDD outside the fence were named u_eq_core/... and 47 in the
# fence on VDD_EQ u_eq_clamp/... (run top_r14b). Such combinational cells are renamed to match the
# supply they stand on; a register in the wrong domain keeps its name and the power-intent check fails.
set vdd_net [$block findNet VDD]
set renamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        continue
    }
    set name [$inst getName]
    set supply {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            set supply [$iterm getNet]
        }
    }
    if {[string match u_eq_core/* $name] && $supply eq $vdd_net} {
        set new "eq_aon_[string map {/ _} $name]"
    } elseif {[string match u_eq_clamp/* $name] && $supply eq $eq_net} {
        set new "u_eq_core/clamp_side_[string map {/ _} $name]"
    } else {
        continue
    }
    if {[$block findInst $new] ne "NULL"} {
        utl::error FLW 947 "cannot rename $name: $new exists"
    }
    $inst rename $new
    incr renamed
}
utl::info FLW 948 "$renamed cells renamed to the domain of their supply"

# WIDE SUPPLY STRAPS
source flow/accordion_cal/supply_straps.tcl
