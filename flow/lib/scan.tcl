proc scan_flops {instances} {
    set flops {}
    foreach inst $instances {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_flops_of_clock {clock} {
    set instances {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        lappend instances [sta::sta_to_db_inst $cell]
    }
    return [scan_flops $instances]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into count groups of equal size from west to east.
proc scan_split_by_x {flops count} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [scan_center $inst] 0] $inst]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set groups {}
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Orders flops along a snake of horizontal bands from north to south.
proc scan_snake {flops band_um} {
    set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The net that the port reaches after its port buffer, if it has one.
proc scan_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# The net that the RTL ties low as a chain's placeholder end: on the port, behind its port buffer, or
# behind a clamp gate.
proc scan_tie_net {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set found [scan_tie_net [$iterm getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Hands the chain's end from its tie to the last flop.
proc scan_drive_output {port q_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set tie_net [scan_tie_net [$bterm getNet] 3]
    if {$tie_net eq ""} {
        error "no tied placeholder behind $port"
    }
    set tie [[$tie_net getFirstOutput] getInst]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $q_net
        }
    }
    foreach port_term [$tie_net getBTerms] {
        $port_term disconnect
        $port_term connect $q_net
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# Keeps each synchronizer's stages together and in order, so that a first stage feeds only its second.
# A synchronizer's second stage follows its first stage directly, wherever the snake met it, so that no
# chain ends on a first stage.
proc scan_keep_synchronizers {flops} {
    set members [dict create]
    foreach inst $flops {
        dict set members $inst 1
    }
    set followers [dict create]
    foreach inst $flops {
        if {![string match */meta* [$inst getName]]} {
            continue
        }
        foreach load [[scan_q_net $inst] getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $members $next]} {
                dict lappend followers $inst $next
            }
        }
    }
    set following [dict create]
    dict for {meta nexts} $followers {
        foreach next $nexts {
            dict set following $next 1
        }
    }

    set ordered {}
    set placed [dict create]
    foreach inst $flops {
        if {[dict exists $placed $inst] || [dict exists $following $inst]} {
            continue
        }
        lappend ordered $inst
        dict set placed $inst 1
        if {[dict exists $followers $inst]} {
            foreach next [dict get $followers $inst] {
                if {![dict exists $placed $next]} {
                    lappend ordered $next
                    dict set placed $next 1
                }
            }
        }
    }
    if {[llength $ordered] != [llength $flops]} {
        error "scan order lost [expr {[llength $flops] - [llength $ordered]}] flops"
    }
    return $ordered
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        error "[$inst getName] has no connected Q"
    }
    return [$q getNet]
}

proc scan_stitch {name flops scan_in scan_out enable_net} {
    set previous [scan_input_net $scan_in]
    foreach inst $flops {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [scan_q_net $inst]
    }
    scan_drive_output $scan_out $previous
    utl::info FLW 901 "scan chain $name: [llength $flops] flops from $scan_in to $scan_out"
}
