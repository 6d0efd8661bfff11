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

# TOPMETAL1 ENDS AND NOTCHES
# Stripe ends side by side closer than TM1.b allows are shortened again with the corner rule (two
# such pairs under the band in run top_r15i), and where a bridge's top edge has the TopMetal1 pads of
# two or more of its own vias standing up to 0.6 um above it, with a notch between them, the bridge is
# raised to their top (one TM1.b in the gap, run top_r15i). A bridge is raised only where no other
# net's TopMetal1 stands within 1.7 um above it.
source flow/accordion_cal/pdn_ends.tcl
proc fill_tm1_notches {} {
    set block [ord::get_db_block]
    set tm1 [[ord::get_db_tech] findLayer TopMetal1]
    set space [expr {round(1.7 * [$block getDbUnitsPerMicron])}]
    set reach [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
    set shapes {}
    foreach name {VDD VSS VDD_EQ} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] eq $tm1} {
                            lappend shapes [list $name {} [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $tm1} {
                    lappend shapes [list $name $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set raised 0
    foreach shape $shapes {
        lassign $shape name box x0 y0 x1 y1
        if {$box eq "" || $x1 - $x0 <= [expr {3 * $space}]} {
            continue
        }
        set tops {}
        set clear 1
        foreach other $shapes {
            lassign $other other_name - u0 v0 u1 v1
            if {$u1 <= $x0 || $u0 >= $x1} {
                continue
            }
            if {$other_name eq $name && $v0 < $y1 && $v1 > $y1 && $v1 - $y1 <= $reach && $u0 >= $x0 && $u1 <= $x1} {
                lappend tops [list $u0 $u1 $v1]
            } elseif {$other_name ne $name && $v0 >= $y1 && $v0 < $y1 + $reach + $space} {
                set clear 0
            }
        }
        if {[llength $tops] < 2 || !$clear} {
            continue
        }
        set tops [lsort -integer -index 0 $tops]
        set notch 0
        foreach a [lrange $tops 0 end-1] b [lrange $tops 1 end] {
            if {[lindex $b 0] > [lindex $a 1] && [lindex $b 0] - [lindex $a 1] < $space} {
                set notch 1
            }
        }
        if {!$notch} {
            continue
        }
        set top $y1
        foreach item $tops {
            set top [expr {max($top, [lindex $item 2])}]
        }
        set swire [$box getSWire]
        set kind [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $top $kind
        incr raised
    }
    utl::info FLW 978 "$raised TopMetal1 shapes raised over notches between their vias' pads"
}
fill_tm1_notches
