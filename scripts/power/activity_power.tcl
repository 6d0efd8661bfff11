# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $platform/${macro}_typ_1p20V_25C.lib
}

# NETLIST
# The lane's own netlist replaces its timing view, so the lanes' cells are counted one by one.
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design accordion_cal
read_sdc constraints/accordion_cal_func.sdc

# PARASITICS
foreach {path spef} $::env(POWER_SPEF) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)
