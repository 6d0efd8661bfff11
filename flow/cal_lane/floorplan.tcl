source flow/lib/scan_replace.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

proc find_macro {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance of $master_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# SRAMS
# Both SRAMs are turned a quarter turn, the ring at the west side with its pin edge facing east (R90) and
# the table at the east side with its pin edge facing west (R270). The south end of each lies on a row
# edge. Some 60 north pins stand over the table, and the macro blocks Metal2 to Metal4 while its supply
# vias take much of Metal5, so each SRAM stops six rows short of the north edge to leave their nets a
# channel west.
set ring [find_macro RM_IHPSG13_1P_256x64_*]
set table [find_macro RM_IHPSG13_1P_64x64_*]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_channel [expr {6 * $row_height}]
set top_row [expr {[$core yMin] + $row_height * (([$core yMax] - [$core yMin]) / $row_height) - $pin_channel}]

$ring setOrient R90
set south [expr {$top_row - [[$ring getMaster] getWidth]}]
$ring setLocation [$core xMin] [expr {$south - ($south - [$core yMin]) % $row_height}]
$ring setPlacementStatus FIRM

$table setOrient R270
set south [expr {$top_row - [[$table getMaster] getWidth]}]
$table setLocation [expr {[$core xMax] - [[$table getMaster] getHeight]}] [expr {$south - ($south - [$core yMin]) % $row_height}]
$table setPlacementStatus FIRM

# KEEP-OUTS
# The pin edge keeps at least 20 sites (9.6 um) clear for the Metal2 escapes, the south end two rows.
# The keep-out ends on a site edge, so the legalizer stays on its grid beside it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set end_clearance [expr {2 * [$site getHeight]}]

set box [$ring getBBox]
set edge [expr {[$box xMax] + 20 * $site_width}]
set edge [expr {[$core xMin] + $site_width * int(ceil(double($edge - [$core xMin]) / $site_width))}]
odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $end_clearance}] $edge [$box yMax]

set box [$table getBBox]
set edge [expr {[$box xMin] - 20 * $site_width}]
set edge [expr {[$core xMin] + $site_width * int(floor(double($edge - [$core xMin]) / $site_width))}]
odb::dbBlockage_create $block $edge [expr {[$box yMin] - $end_clearance}] [$box xMax] [$box yMax]

# PIN CHANNELS
# No cells between an SRAM and the north edge, so the channel is left to the pins' wires.
foreach macro [list $ring $table] {
    set box [$macro getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]
}
