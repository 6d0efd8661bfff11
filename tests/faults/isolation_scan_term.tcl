# Deliberate fault for the scan check: the isolation enable loses its scan_mode term, so the isolation
# flop clamps the VDD_EQ chains whenever the shifted pattern sets it (design review, row R7).
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $net $inverted ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $net $inverted $inst]
        }
    }
    error "no end behind [$net getName]"
}

# ENABLE SOURCE OF THE CLAMPS
set source ""
foreach inst [$block getInsts] {
    if {[string match u_eq_clamp/* [$inst getName]] && [regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]} {
        foreach pin {A B} {
            lassign [through_buffers [[$inst findITerm $pin] getNet]] net inverted cell
            if {$cell ne "" && [string match u_ctrl_regs/* [$cell getName]]} {
                set source $cell
            }
        }
    }
    if {$source ne ""} {
        break
    }
}
if {$source eq ""} {
    error "no clamp enable found"
}

# TIE ITS SCAN_MODE INPUT INACTIVE
set tied 0
foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [through_buffers [$iterm getNet]] net inverted cell
    if {$cell ne "" || "scan_mode" ni [lmap port [$net getBTerms] {$port getName}]} {
        continue
    }
    set master [expr {$inverted ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] fault_scan_term_tie]
    $tie setLocation [[$source getBBox] xMin] [[$source getBBox] yMin]
    $tie setPlacementStatus PLACED
    [$tie findITerm VDD] connect [$block findNet VDD]
    [$tie findITerm VSS] connect [$block findNet VSS]
    set constant [odb::dbNet_create $block fault_scan_term_net]
    [$tie findITerm [expr {$inverted ? "L_HI" : "L_LO"}]] connect $constant
    $iterm disconnect
    $iterm connect $constant
    puts "[$source getName]/[[$iterm getMTerm] getName] tied by $master in place of scan_mode"
    incr tied
}
if {$tied == 0} {
    error "[$source getName] takes no scan_mode"
}
write_db $::env(FAULT_OUT)
exit
