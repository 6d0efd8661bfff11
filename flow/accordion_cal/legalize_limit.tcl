# LEGALIZATION LIMIT AFTER PLACEMENT
# The tree and route steps legalize with the placer's default limit of 100 rows, and output-stage flops
# and clock buffers of the crowded band beside the ring then found no site (DPL-0036 in the tree step of
# run top_r12 and in the diodes' legalization before its global route). Sourced first in those steps,
# this makes every later legalization take the limit that placement uses (DETAIL_PLACEMENT_ARGS in
# config.mk, which the flow does not pass to them).
if {[info commands ::tree_step_detailed_placement] eq ""} {
    rename ::detailed_placement ::tree_step_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            set args [concat -max_displacement {{500 1100}} $args]
        }
        ::tree_step_detailed_placement {*}$args
    }
}
