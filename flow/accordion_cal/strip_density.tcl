# DENSITY SOUTH OF THE COEFFICIENT TABLE
# The strip between the coefficient table's SRAM and the fence (x 600 to 818 um, y 1,073 to 1,312 um) takes
# the coefficient table's logic, the gain references' gates and the tree's and repair's buffers, and the
# wires from the lanes' bus pins to the register side pass over it. top_t13's global placement put 1,782
# cells there (749 in the last 100 um before the fence, 557 on top_t12's placement), and its route stage's
# first global route did not converge there. Global placement sees a partial blockage over the strip that
# holds its density to 45% (1,782 cells to 870 in a trial on top_t13's floorplan). The detailed placer
# takes any blockage as a hard one, so the POST_GLOBAL_PLACE hook (scan_stitch.tcl) removes it again before
# any legalization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
set table [[$block findInst u_eq_coef_table/u_sram/u_macro] getBBox]
set ::strip_density_blockage [odb::dbBlockage_create $block [expr {600 * $micron}] [$fence yMin] \
    [$fence xMin] [$table yMin]]
odb::dbBlockage_setMaxDensity $::strip_density_blockage 45.0
utl::info FLW 834 [format "strip south of the coefficient table held to 45%% density in global placement (x %.1f to %.1f, y %.1f to %.1f um)" \
    600.0 [expr {[$fence xMin] / double($micron)}] [expr {[$fence yMin] / double($micron)}] [expr {[$table yMin] / double($micron)}]]
