# Repair after placement runs its own legalization before this hook, so cells that join the VDD_EQ
# group here are legalized again inside the fence.
source flow/accordion_cal/reset_tree.tcl
source flow/accordion_cal/domains.tcl
adopt_eq_cells
detailed_placement
