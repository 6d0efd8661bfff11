source flow/accordion_cal/domains.tcl
adopt_eq_cells

# RING TIES
# The ring has some 200 tied pins along its pin edge, and their tie cells crowd the row under its keep-out,
# where legalization left some off their sites (DPL-0033). They are spread over the eight rows below
# the keep-out first, each under its own pin.
set block [ord::get_db_block]
set ring [[$block findInst u_eq_core/u_ring/u_macro] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set left [[$block getCoreArea] xMin]
set spread 0
foreach inst [$block getInsts] {
    if {![string match u_eq_core/u_ring/* [$inst getName]] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set x [lindex [$inst getLocation] 0]
    set x [expr {$left + [$site getWidth] * (($x - $left) / [$site getWidth])}]
    set y [expr {[$ring yMin] - (4 + $spread % 8) * [$site getHeight]}]
    $inst setLocation $x $y
    incr spread
}
utl::info FLW 906 "$spread ring tie cells spread under the ring"

# CAPTURE REGISTER
# The lane outputs' capture flops stand in the VDD rows under the region, each below the centre of its
# loads, so that the differentiator behind them starts at the region's edge (slope_q, -0.38 ns in run
# top_l8e) while the lanes' north pins lie a few rows below.
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
set moved 0
foreach inst [$block getInsts] {
    if {![string match capture_* [$inst getName]]} {
        continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set box [[$load getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
    set x [expr {$left + [$site getWidth] * (($x - $left) / [$site getWidth])}]
    $inst setLocation $x [expr {[$fence yMin] - 2 * [$site getHeight]}]
    incr moved
}
utl::info FLW 907 "$moved capture flops placed under the region"

# CELLS IN THE RING'S KEEP-OUT
# Legalization put 14 of the ring's repair buffers and ties into the two rows under the ring that its
# keep-out covers, and check_placement then refused them (DPL-0033, run top_r18b). The placement is
# legalized here first, and group cells left in a keep-out go back below it (legalize_clear_of_keepouts
# in flow/accordion_cal/domains.tcl), so that ORFS's own legalization finds them placed.
legalize_clear_of_keepouts
