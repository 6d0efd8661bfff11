# GATED BRANCH BALANCE
# The tree builder balances each gated clock net on its own and treats the clock gates as sinks of
# clk_adc, and it delays the ungated registers by some 2.5 ns of buffers to meet the lanes' insertion
# delay. The branches then reach their registers up to 1.3 ns apart. Paths between the top's branches
# matter more than those at the lane pins, which have over 2 ns of setup slack, so every branch is
# brought to the latest gated branch: the ungated branch loses delay buffers or gains tree buffers, and
# each earlier gated branch gets tree buffers in front of its gate. Hold at the lane pins is left to hold
# repair.
set block [ord::get_db_block]
set tree_buffer sg13g2_buf_16

# branch_root, shared with the port registers' balance on global routes
source flow/accordion_cal/port_clock.tcl

proc branch_arrivals {} {
    array set total {}
    array set count {}
    foreach pin [all_registers -clock clk_adc -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set branch [branch_root $iterm]
        if {![info exists total($branch)]} {
            set total($branch) 0.0
            set count($branch) 0
        }
        set total($branch) [expr {$total($branch) + [get_property $pin arrival_max_rise]}]
        incr count($branch)
    }
    set means {}
    foreach branch [lsort [array names total]] {
        dict set means $branch [expr {$total($branch) / $count($branch)}]
        utl::info FLW 914 [format "clock branch %-16s %5d registers, mean arrival %.3f ns" $branch $count($branch) [dict get $means $branch]]
    }
    return $means
}

estimate_parasitics -placement
set ::delayed_path {}
set means [branch_arrivals]
set target 0.0
dict for {branch mean} $means {
    if {[lindex $branch 0] eq "gate"} {
        set target [expr {max($target, $mean)}]
    }
}

# One tree buffer with one like it as load, at the slow corner
set step 0.098

# DELAYED UNGATED BRANCH
set removed 0
if {[dict exists $means delayed]} {
    # The chain above the branch, walked up from the last of its delay buffers
    set delay_buffers {}
    set inst [$block findInst [lindex $::delayed_path end]]
    while {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
        set inst NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
            }
        }
        if {$inst eq "NULL"} {
            break
        }
    }
    set removed [expr {max(0, min([llength $delay_buffers], int(floor(([dict get $means delayed] - $target) / $step))))}]
    if {$removed > 0} {
        remove_buffers {*}[lrange $delay_buffers 0 [expr {$removed - 1}]]
    }

    # An ungated branch that arrives before the target gets tree buffers after its chain instead, since
    # its registers include port registers (u_ctrl_regs/isolate 1.02 ns early at slow in run top_r13).
    set added [expr {int(round(($target - [dict get $means delayed]) / $step))}]
    if {$added > 0} {
        set last [$block findInst [lindex $::delayed_path end]]
        set loads [lmap iterm [[[$last findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
        }]
        set location [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation]
        set x [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}]
        set y [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]
        for {set index 0} {$index < $added} {incr index} {
            insert_buffer -buffer_cell $tree_buffer -load_pins $loads -location [list $x $y] \
                -buffer_name clock_ungated_$index -net_name clock_ungated_${index}_net
        }
        utl::info FLW 971 "ungated branch: $added tree buffers after its chain, ahead of [llength $loads] clock pins"
    }
}
utl::info FLW 915 "ungated branch: $removed delay buffers removed from its chain"

# EARLY BRANCHES
# A gated branch is delayed ahead of its gate, and registers that hang straight on a net of the
# ungated tree get a chain of their own.
set dbu [$block getDbUnitsPerMicron]
set chain 0
dict for {branch mean} $means {
    set added [expr {int(round(($target - $mean) / $step))}]
    if {$branch eq "delayed" || $added <= 0} {
        continue
    }
    lassign $branch kind name
    if {$kind eq "gate"} {
        set loads [get_pins $name/CLK]
    } else {
        set loads {}
        foreach iterm [[$block findNet $name] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                lappend loads [sta::db_pin_to_sta $iterm]
            }
        }
    }
    set first [sta::sta_to_db_pin [lindex $loads 0]]
    set location [[$first getInst] getLocation]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    for {set index 0} {$index < $added} {incr index} {
        insert_buffer -buffer_cell $tree_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name clock_delay_${chain}_$index -net_name clock_delay_${chain}_${index}_net
    }
    utl::info FLW 916 "$branch: $added tree buffers ahead of [llength $loads] clock pins"
    incr chain
}

estimate_parasitics -placement
branch_arrivals
