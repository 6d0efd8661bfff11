# Deliberate faults for the power-domain check, by FAULT_KIND: buffer puts a VDD buffer between a VDD_EQ
# driver and its clamp gate, bypass hands the clamp's loads the unclamped VDD_EQ net, and diode hangs a
# VDD_EQ antenna diode on a net driven from VDD. FAULT_OUT.expect receives the line the check must print.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

proc expect {line} {
    set file [open $::env(FAULT_OUT).expect w]
    puts $file $line
    close $file
    puts $line
}

proc add_cell {master name x y supply} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet $supply]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

proc supply {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# FIRST CLAMP GATE FED STRAIGHT FROM VDD_EQ
set gate ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match u_eq_clamp/* [$inst getName]] || ![regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {A B} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [supply [$driver getInst]] eq "VDD_EQ"} {
            set gate $inst
            set input [$inst findITerm $pin]
            break
        }
    }
    if {$gate ne ""} {
        break
    }
}
if {$gate eq ""} {
    error "no clamp gate is fed from VDD_EQ"
}
set switched [$input getNet]

switch $::env(FAULT_KIND) {
    buffer {
        set buffer [add_cell sg13g2_buf_1 fault_isolation_buffer [[$gate getBBox] xMin] [[$gate getBBox] yMin] VDD]
        set buffered [odb::dbNet_create $block fault_isolation_net]
        $input disconnect
        $input connect $buffered
        [$buffer findITerm A] connect $switched
        [$buffer findITerm X] connect $buffered
        expect "[$switched getName] reaches fault_isolation_buffer (sg13g2_buf_1 on VDD)"
    }
    bypass {
        # The gate's output runs through the inverter of the AND to the clamped loads.
        set clamped [[$gate findITerm Y] getNet]
        foreach load [$clamped getITerms] {
            set next [$load getInst]
            if {[$load isInputSignal] && [string match sg13g2_inv_* [[$next getMaster] getName]]} {
                set clamped [[$next findITerm Y] getNet]
            }
        }
        foreach load [$clamped getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $switched
                expect "[$switched getName] reaches [[$load getInst] getName] ("
            }
        }
        foreach port [$clamped getBTerms] {
            $port disconnect
            $port connect $switched
            expect "[$switched getName] drives port [$port getName]"
        }
    }
    diode {
        # On the first net from a VDD cell into a VDD_EQ cell, beside that cell inside the fence.
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {[supply $inst] ne "VDD_EQ" || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                    continue
                }
                if {[supply [[$net getFirstOutput] getInst]] eq "VDD"} {
                    set diode [add_cell sg13g2_antennanp fault_antenna_diode [[$inst getBBox] xMin] [[$inst getBBox] yMin] VDD_EQ]
                    [$diode findITerm A] connect $net
                    expect "diode fault_antenna_diode on VDD_EQ sits on net [$net getName] driven from VDD"
                    break
                }
            }
            if {[info exists diode]} {
                break
            }
        }
    }
    default {
        error "unknown FAULT_KIND $::env(FAULT_KIND)"
    }
}
write_db $::env(FAULT_OUT)
exit
