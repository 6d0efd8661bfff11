# PORT REGISTERS' CLOCK ON GLOBAL ROUTES
# The tree step balances clk_adc's branches on placement estimates, which put the chop branch at 4.54 ns,
# level with the others (run top_r14c). Routed, its registers came 1.04 ns before the mean of clk_adc's
# port registers at the slow corner (sign-off of run top_r14b, limit 0.5 ns), and the early chop_sign
# registers missed hold by 0.6 ns into the scan input of u_gain_ref. On the global routes the branch
# delays are measured again: a clock gate whose port registers arrive more than a quarter of the limit
# before the mean of all port registers gets tree buffers ahead of its clock pin. Only delay is added,
# and only ahead of gates, so registers of one branch keep their skew among themselves.
# Procedures only; the route stage calls balance_port_clocks with estimated parasitics.

# The root of a clock pin's branch: the clock gate above it, the chain of delay buffers of the ungated
# branch, or the net it hangs on.
proc branch_root {iterm} {
    set net [$iterm getNet]
    set leaf [$net getName]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "net $leaf"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return "gate [$inst getName]"
        }
        if {[string match delaybuf_* [$inst getName]]} {
            lappend ::delayed_path [$inst getName]
            return delayed
        }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            return "net $leaf"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "net $leaf"
}


# Registers of clk_adc whose output reaches an output port, or whose data input is reached from an
# input port, through combinational cells only.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set todo [list [list $net 0]]
        set seen [dict create]
        while {[llength $todo]} {
            set todo [lassign $todo item]
            lassign $item net depth
            if {[dict exists $seen [$net getName]] || $depth > 12} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    # An input port only counts into a register's data pins, not its clock or reset.
                    if {$output || [[$iterm getMTerm] getName] in {D}} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || $output == [$other isOutputSignal]} {
                        continue
                    }
                    lappend todo [list [$other getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}

# A LATE GATED BRANCH
# The tree step delays each gated branch ahead of its gate to the latest branch's mean over all its
# registers, but the port registers of the chop branch stand at its far ends: routed, they came 0.50 ns
# after the mean of all port registers at the slow corner (limit 0.5 ns, sign-off of make signoff's run
# top_s4, u_chop_gen0/chop_sign). A branch whose port registers arrive more than a quarter of the limit
# late loses up to that many of the tree buffers ahead of its gate, those that drive only the next one.
# Returns the number of buffers taken out.
proc advance_gate {gate count dry} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $chain] < $count} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {(^|/)(clock_delay_|port_clock_|eco_port_clock_)[0-9_]+$} [$inst getName]]} {
            break
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    if {!$dry && [llength $chain]} {
        remove_buffers {*}$chain
    }
    utl::info FLW 804 "gate $gate: [llength $chain] of $count tree buffers ahead of its clock pin [expr {$dry ? {found, left in place} : {taken out}}]"
    return [llength $chain]
}

# The ungated branch's registers hang below a chain of delay buffers, part of it shared with the gates
# (run top_r22a's global route: its five port registers 0.38 ns after the mean). Walked up from one of
# them, the chain's buffers that drive only the next one are its own, and a late ungated branch loses
# up to that many of them. Returns the number taken out.
proc advance_delayed {register count dry} {
    set block [ord::get_db_block]
    set net NULL
    foreach iterm [[$block findInst $register] getITerms] {
        if {[$iterm isClocked]} {
            set net [$iterm getNet]
        }
    }
    set chain {}
    while {$net ne "NULL" && [llength $chain] < $count} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master]} {
            break
        }
        if {[string match delaybuf_* [$inst getName]]} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            lappend chain [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    if {!$dry && [llength $chain]} {
        remove_buffers {*}$chain
    }
    utl::info FLW 806 "ungated branch: [llength $chain] of $count delay buffers above $register [expr {$dry ? {found, left in place} : {taken out}}]"
    return [llength $chain]
}

# advance 0 measures a late branch but leaves its buffers: removed inside the route stage's incremental
# global route, a buffer ahead of u_cg_chop crashed the router (signal 11 in GlobalRouter::removeNet
# from dbNet::mergeNet, global route of run top_t1a), so there only the ECO advances a branch.
proc balance_port_clocks {{prefix port_clock} {dry 0} {advance 1}} {
    set block [ord::get_db_block]
    set step 0.098
    set arrivals [dict create]
    foreach name [port_registers] {
        set inst [$block findInst $name]
        set clock_pin NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$clock_pin getMTerm] getName]]
        if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk_adc] < 0} {
            continue
        }
        dict set arrivals $name [list [get_property $pin arrival_max_rise] [branch_root $clock_pin]]
    }
    if {[dict size $arrivals] == 0} {
        utl::error FLW 973 "no port registers on clk_adc found"
    }
    set total 0.0
    dict for {name item} $arrivals {
        set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [dict size $arrivals]}]
    utl::info FLW 974 [format "%d port registers on clk_adc, mean clock arrival %.3f ns" [dict size $arrivals] $mean]

    # Mean of each branch's port registers
    set branches [dict create]
    dict for {name item} $arrivals {
        lassign $item arrival branch
        dict lappend branches $branch $arrival
    }
    set added 0
    dict for {branch list} $branches {
        set branch_mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        set count [expr {int(round(($mean - $branch_mean) / $step))}]
        utl::info FLW 975 [format "%-24s %3d port registers, mean %.3f ns, early by %.3f ns" $branch [llength $list] \
            $branch_mean [expr {$mean - $branch_mean}]]
        if {$branch_mean - $mean >= 0.125 && [lindex $branch 0] eq "gate"} {
            incr added [advance_gate [lindex $branch 1] [expr {int(round(($branch_mean - $mean) / $step))}] [expr {$dry || !$advance}]]
            continue
        }
        if {$branch_mean - $mean >= 0.125 && $branch eq "delayed"} {
            set registers [dict keys [dict filter $arrivals script {name item} {expr {[lindex $item 1] eq "delayed"}}]]
            incr added [advance_delayed [lindex $registers 0] [expr {int(round(($branch_mean - $mean) / $step))}] [expr {$dry || !$advance}]]
            continue
        }
        # Delay added ahead of an early branch stops where the branch's latest port register would stand
        # more than the limit less a margin (0.45 ns) after the mean: the branch's own spread counts, not
        # only its mean (on top_s18's ECO, u_ctrl_regs/lane_word_q[69] stood 0.502 ns after the mean at
        # slow in a branch balanced on its mean).
        set branch_last [tcl::mathfunc::max {*}$list]
        set room [expr {int(floor(($mean + 0.45 - $branch_last) / $step))}]
        if {$count > $room} {
            utl::info FLW 941 [format "%s: latest port register %.3f ns after the mean, %d of %d tree buffers" \
                $branch [expr {$branch_last - $mean}] [expr {max($room, 0)}] $count]
            set count $room
        }
        if {$mean - $branch_mean < 0.125 || [lindex $branch 0] ne "gate" || $count <= 0} {
            continue
        }
        set gate [lindex $branch 1]
        set location [[$block findInst $gate] getLocation]
        set x [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}]
        set y [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]
        if {!$dry} {
            for {set index 0} {$index < $count} {incr index} {
                set number [incr ::port_clock_buffers]
                insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $gate/CLK] -location [list $x $y] \
                    -buffer_name ${prefix}_$number -net_name ${prefix}_${number}_net
            }
        }
        utl::info FLW 976 "$branch: $count tree buffers ahead of the gate's clock pin"
        incr added $count
    }
    return $added
}

# repair_design leaves clock nets alone, and the clk_cfg root buffer drives 16 tree buffers against the
# library's limit of 8. Such a buffer gets a twin beside it, fed from the same net, which takes the
# eastern half of its loads; both halves keep one buffer stage from the root.
proc split_clock_roots {} {
    set block [ord::get_db_block]
    set limit 8
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
        set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
        set twin_net [odb::dbNet_create $block [$net getName]_twin]
        $twin_net setSigType CLOCK
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
            $iterm disconnect
            $iterm connect $twin_net
        }
        utl::info FLW 956 "[$inst getName] shares its [llength $loads] loads with [$twin getName]"
    }
}
