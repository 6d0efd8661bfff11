# SCAN ENABLE TREE
# Every mode holds scan_en and scan_mode constant, so repair before the tree leaves their fanout (some
# 3,500 scan flop pins) unbuffered. The case analysis is lifted while repair_design builds their trees,
# and the constraints read below restore it.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design_helper

# Port budgets follow the built tree, so the constraints are read again once it stands, and once more
# after the branch balance and the SRAM clock lead.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/accordion_cal/clock_gates.tcl
source flow/accordion_cal/clock_balance.tcl
source flow/accordion_cal/clock_lead.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

source flow/accordion_cal/rebuffer_chains.tcl
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# A legalization that fails leaves its database for a look at the cells that found no site.
proc legalize_or_save {label} {
    if {[catch {detailed_placement} message options]} {
        write_db $::env(RESULTS_DIR)/4_1_legalize_error_$label.odb
        utl::warn FLW 831 "tree stage legalization $label failed, database in 4_1_legalize_error_$label.odb"
        return -options $options $message
    }
}

# Buffers that repair put between equalizer cells join the VDD_EQ group, so that legalization keeps them
# inside the fence and on its supply.
source flow/accordion_cal/domains.tcl
adopt_eq_cells 1
legalize_or_save first

# Adoption moves new cells from outside into the fence and legalization then shifts others, up to 346 um in run
# top_r7, which took the equalizer's multiplier paths from the repair's +0.121 ns to -1.003 ns. A second
# round repairs what legalization broke; the few cells that it adds move little.
estimate_parasitics -placement
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold
adopt_eq_cells 1
legalize_or_save second
