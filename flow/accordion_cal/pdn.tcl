# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD_EQ -inst_pattern {u_eq_core/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_EQ -inst_pattern {u_eq_core/.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD_EQ -inst_pattern {u_eq_core/.*} -pin_pattern {^VDDARRAY!$}
global_connect
source flow/accordion_cal/domains.tcl
connect_eq_supply

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name EQ -region VDD_EQ -power VDD_EQ -ground VSS

# VDD GRID
# Rails on Metal1 reach TopMetal1 trunks in the channels, the margins and the strip. The trunk pitch is
# a 32nd of the lane pitch, placed so that a pair stands 4 um inside every channel: a channel row's
# rails reach no other strap. TopMetal2 straps cross the whole core and join the lanes' TopMetal1 pins
# and the trunks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set trunk_pitch [expr {([$lane1 xMin] - [$lane0 xMin]) / 32}]
set first_trunk [expr {[$lane0 xMax] - [$core xMin] + 4 * $dbu}]
set trunk_offset [expr {$first_trunk % $trunk_pitch}]

# One pair of TopMetal2 straps is centred in the VDD rows between the lanes and the VDD_EQ region, where
# the trunks would otherwise end in stubs.
set strap_pitch [expr {round(25.2 * $dbu)}]
set region_bottom [[lindex [[$block findRegion VDD_EQ] getBoundaries] 0] yMin]
set gap_centre [expr {([$lane0 yMax] + $region_bottom) / 2 - [$core yMin]}]
set strap_offset [expr {($gap_centre - $strap_pitch / 4) % $strap_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch [expr {double($trunk_pitch) / $dbu}] -offset [expr {double($trunk_offset) / $dbu}]
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 25.2 -offset [expr {double($strap_offset) / $dbu}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# VDD_EQ GRID
define_pdn_grid -name eq -voltage_domains EQ -pins TopMetal2
add_pdn_stripe -grid eq -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid eq -layer TopMetal1 -width 2.2 -pitch 22.8 -offset 11.4
add_pdn_stripe -grid eq -layer TopMetal2 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid eq -layers {Metal1 TopMetal1}
add_pdn_connect -grid eq -layers {TopMetal1 TopMetal2}

# LANES
define_pdn_grid -macro -name lanes -voltage_domains CORE -cells cal_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# COEFFICIENT TABLE
# Unturned, so its Metal4 supply pins run north to south and the TopMetal2 straps cross them.
define_pdn_grid -macro -name table -voltage_domains CORE -cells {RM_IHPSG13_1P_64x64_*} -grid_over_pg_pins
add_pdn_connect -grid table -layers {Metal4 TopMetal2}

# ESTIMATE RING
# A region's grid blocks every other grid inside the region, so a macro grid for the ring builds nothing
# there (PDN-0232). The grids are built first, and the ring is then joined to the VDD_EQ straps as they
# stand, in a second pass whose only domain carries VDD_EQ.
pdngen
pdngen -reset
set_voltage_domain -power VDD_EQ -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -macro -name ring -cells {RM_IHPSG13_1P_256x64_*} -grid_over_pg_pins
add_pdn_connect -grid ring -layers {Metal4 TopMetal2}
