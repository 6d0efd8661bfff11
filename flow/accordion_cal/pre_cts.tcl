source flow/accordion_cal/legalize_limit.tcl
source flow/accordion_cal/output_band.tcl

# EQUALIZER CLOCK CELLS
# The tree builder puts each buffer at the middle of its loads, but its buffers join no group, so the
# legalization after the tree moved those under the equalizer's registers out of the fence. After the
# tree of run top_r20b, 148 sg13g2_buf_16 of eq_clk_regs filled a quarter of the north band's two
# stretches beside the ring's keep-out, which stood 99% full, and the diodes' legalization before
# global routing found no site (DPL-0036). A tree cell whose loads are all equalizer cells therefore
# joins the VDD_EQ group, from the leaves up, before that legalization. Its input may come from VDD,
# since a net into the switched domain needs no clamp.
proc tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
        return 0
    }
    set signals 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        if {[$net getSigType] ne "CLOCK"} {
            return 0
        }
        incr signals
    }
    return [expr {$signals > 0 && $signals <= 2}]
}

# The loads of a buffer are on its output. A dummy load has no output and goes with the other loads of
# its input net, other dummy loads among them.
proc loads_in_equalizer {inst group} {
    set output {}
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } else {
            set input $iterm
        }
    }
    set dummy [expr {$output eq ""}]
    set net [[expr {$dummy ? $input : $output}] getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$other isOutputSignal]} {
            continue
        }
        if {$dummy && [llength [lsearch -all [lmap pin [$neighbour getITerms] {$pin isOutputSignal}] 1]] == 0} {
            continue
        }
        if {![equalizer_cell $neighbour $group]} {
            return 0
        }
    }
    return 1
}

proc adopt_eq_tree_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set candidates [lmap inst [$block getInsts] {expr {[tree_cell $inst] ? $inst : [continue]}}]
    set adopted 0
    set moved 0
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $candidates {
            if {![loads_in_equalizer $inst $group]} {
                lappend left $inst
                continue
            }
            $group addInst $inst
            set box [$inst getBBox]
            if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin]
                || [$box yMax] > [$fence yMax]} {
                move_into_region $inst
                incr moved
            }
            incr adopted
            set changed 1
        }
        set candidates $left
    }
    utl::info FLW 993 "VDD_EQ group adopts $adopted clock tree cells whose loads are all equalizer cells, $moved of them moved into the fence"
    connect_eq_supply
}

if {[info commands ::stock_clock_tree_synthesis] eq ""} {
    rename ::clock_tree_synthesis ::stock_clock_tree_synthesis
    proc ::clock_tree_synthesis {args} {
        ::stock_clock_tree_synthesis {*}$args
        source flow/accordion_cal/domains.tcl
        adopt_eq_tree_cells
    }
}
