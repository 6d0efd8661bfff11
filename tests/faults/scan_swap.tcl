# Deliberate fault for the scan check: two scan inputs of one chain swapped, which cuts the chain short and
# closes the flops between them into a loop.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set first 100
set second 200

proc next_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {$depth > 0 && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet] [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# WALK THE CHAIN
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set flops {}
while {[llength $flops] <= $second} {
    set flop [next_flop $net 8]
    if {$flop eq ""} {
        error "chain $chain ends after [llength $flops] flops, before position $second"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
}

# SWAP
set one [[lindex $flops $first] findITerm SCD]
set two [[lindex $flops $second] findITerm SCD]
set one_net [$one getNet]
set two_net [$two getNet]
$one disconnect
$two disconnect
$one connect $two_net
$two connect $one_net
puts "scan inputs of [[$one getInst] getName] and [[$two getInst] getName] swapped on chain $chain"
write_db $::env(FAULT_OUT)
exit
