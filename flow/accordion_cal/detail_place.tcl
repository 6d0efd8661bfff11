# The flow's placement improvement (improve_placement) runs here rather than in ORFS's detailed placement
# step (ENABLE_DPO=0): its own legalizer left five cells in the row under the ring's keep-out off their
# sites (DPL-0200, then DPL-0033 in run top_r18b). It is followed by a legalization that keeps group
# cells out of the keep-outs (flow/accordion_cal/domains.tcl).
source flow/accordion_cal/domains.tcl
improve_placement
legalize_clear_of_keepouts
optimize_mirroring
set violations [check_placement -verbose]
utl::info FLW 981 "placement violations after improvement and a second legalization: $violations"
estimate_parasitics -placement
