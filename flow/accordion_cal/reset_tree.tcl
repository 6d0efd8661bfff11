# RESET TREE
# Repair leaves the synchronized clk_adc reset and the region reset on trees of buf_1, whose slews near
# 1 ns cost 0.6 ns of recovery at the coefficient table (run top_l8), because it does not repair recovery
# paths. Every buffer and inverter that either reset reaches takes the 8x drive, and the legalizer that
# follows makes room for them.
set block [ord::get_db_block]
set db [ord::get_db]
set nets {}
foreach inst [$block getInsts] {
    if {[string match u_rst_adc_sync/* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
set region_reset [$block findNet eq_rst_n]
if {$region_reset ne "NULL"} {
    lappend nets $region_reset
}

set resized 0
set seen [dict create]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
                continue
            }
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
                continue
            }
            dict set seen $inst 1
            if {$master ne "sg13g2_${kind}_8" && $master ne "sg13g2_${kind}_16"} {
                $inst swapMaster [$db findMaster sg13g2_${kind}_8]
                incr resized
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
utl::info FLW 905 "reset trees: [dict size $seen] buffers and inverters, $resized resized to 8x"
