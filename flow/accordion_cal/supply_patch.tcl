# Supply patch of a routed top (make supply-patch-top): the TopMetal1 gaps between supply shapes of one
# net are closed (tm1_gaps.tcl) and the database is written as the fill stage of the new variant.
read_db $::env(PATCH_ODB)
source flow/accordion_cal/tm1_gaps.tcl
if {[close_tm1_gaps] == 0} {
    utl::warn FLW 850 "no TopMetal1 gap of one net on $::env(PATCH_ODB)"
}
write_db $::env(PATCH_OUT)/6_1_fill.odb
