# The strip's partial blockage (strip_density.tcl) served global placement only.
if {[info exists ::strip_density_blockage]} {
    odb::dbBlockage_destroy $::strip_density_blockage
    unset ::strip_density_blockage
}

source flow/lib/scan.tcl
source flow/accordion_cal/domains.tcl

# CELLS BESIDE THE LANES AND ABOVE THE SRAMS
# Global placement leaves the chop generators, repair buffers and other strip logic in the channels and
# the south margin, and output-stage and table cells in the band above the SRAMs; they move before the
# chains are stitched by location, and keep-outs hold those places free from here on.
source flow/accordion_cal/channel_cells.tcl
lift_channel_cells
block_channels
clear_sram_bands

# GAIN REFERENCE REGISTERS
# The floorplan fixed u_gain_ref1 to 3's registers over their lanes for global placement; from here on
# the legalizer and repair may move them like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_gain_ref[1-3]/} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 803 "$released gain reference registers released after global placement"

# TOP CHAINS
# Chain 16 takes every clk_cfg flop, 17 and 18 the clk_adc flops on VDD, and 19 and 20 those in the
# VDD_EQ region, which leave it through the clamps that the RTL provides.
set enable [scan_input_net scan_en]
set cfg_flops [scan_flops_of_clock clk_cfg]
set vdd_flops {}
set eq_flops {}
foreach inst [scan_flops_of_clock clk_adc] {
    if {[string match u_eq_core/* [$inst getName]]} {
        lappend eq_flops $inst
    } else {
        lappend vdd_flops $inst
    }
}

scan_stitch 16 [scan_keep_synchronizers [scan_snake $cfg_flops 20.0]] scan_in\[16\] scan_out\[16\] $enable
set halves [scan_split_by_x $vdd_flops 2]
scan_stitch 17 [scan_keep_synchronizers [scan_snake [lindex $halves 0] 20.0]] scan_in\[17\] scan_out\[17\] $enable
scan_stitch 18 [scan_keep_synchronizers [scan_snake [lindex $halves 1] 20.0]] scan_in\[18\] scan_out\[18\] $enable
set halves [scan_split_by_x $eq_flops 2]
scan_stitch 19 [scan_snake [lindex $halves 0] 20.0] scan_in\[19\] scan_out\[19\] $enable
scan_stitch 20 [scan_snake [lindex $halves 1] 20.0] scan_in\[20\] scan_out\[20\] $enable

# VDD_EQ CELLS
adopt_eq_cells
