# Repair after placement runs its own legalization before this hook, so cells that join the VDD_EQ
# group here are legalized again inside the fence.
source flow/accordion_cal/reset_tree.tcl
source flow/accordion_cal/domains.tcl
source flow/accordion_cal/place_adopt.tcl
adopt_eq_cells
detailed_placement

# REBUFFER CHAINS
# Setup repair strings buf_1 rebuffers, each with a single load, into chains of twenty on the output
# stage's carry paths, which then cost 2 ns on the worst path (dec_data, -0.57 ns in run pa1). Every
# link of two such rebuffers is removed, and repair runs once more on the cleaned netlist. That repair
# can build new chains, which legalization stretches again (-1.06 ns where they stayed, run pa4), so
# they go too, and a last repair that inserts no buffers follows their removal.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set links {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} {
            continue
        }
        set load [lindex $loads 0]
        if {[string match *rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend links [$inst getName] [$load getName]
        }
    }
    set names [lsort -unique $links]
    utl::info FLW 909 "[llength $names] rebuffers in chains removed"
    # An empty list would strip every buffer, the reset trees too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# The legalization above leaves the parasitics stale, and remove_buffers then stops (EST-0104).
estimate_parasitics -placement
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -repair_tns $::env(TNS_END_PERCENT)
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -skip_buffering -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
adopt_eq_cells
source flow/accordion_cal/channel_cells.tcl
lift_channel_cells
detailed_placement
