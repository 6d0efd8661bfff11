# REBUFFER CHAINS
# Setup repair can string dozens of single-drive buffers in series on a side path and then fail on it:
# after the tree of run top_r10 one multiplier path ran through 40 rebuffer cells (buf_1) and missed by
# 2.7 ns. Every rebuffer cell that drives exactly one other rebuffer cell, or is driven by one, belongs
# to such a chain, and the chains are taken out before repair runs again.
# With a dictionary of cell names (the ECO stage's cells before repair), the cells named there stay.
proc remove_rebuffer_chains {{old {}}} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]] || [dict exists $old [$inst getName]]} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {$in eq "NULL" || $out eq "NULL"} {
            continue
        }
        set driver [$in getFirstOutput]
        set from_chain [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
        set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set to_chain [expr {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]}]
        if {$from_chain || $to_chain} {
            lappend chain [$inst getName]
        }
    }
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    utl::info FLW 922 "[llength $chain] buffers of rebuffer chains removed"
}
