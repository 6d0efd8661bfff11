upf_version 2.1
set_design_top accordion_cal
set_scope .

# SUPPLY PORTS AND NETS
# Both rails are 1.2 V and VDD_EQ is switched off the board, so there is no power switch and no level
# shifter in the block.
create_supply_port VDD -direction in
create_supply_port VDD_EQ -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_EQ
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_EQ -ports VDD_EQ
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_EQ -function {power VDD_EQ} -function {ground VSS}

# POWER DOMAINS
# The estimate ring (u_eq_core/u_ring) is part of u_eq_core. The coefficient table, eq_bypass, out_stage
# and the clamps stay in the always-on domain.
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_EQ -elements {u_eq_core} -supply {primary SS_EQ}

# ISOLATION
# The clamps are instantiated in the RTL (u_eq_clamp, AND gates on VDD), so this strategy describes them
# and no cell is inserted from it. Every output of u_eq_core ends at a clamp. eq_isolate comes from the
# always-on sequencer in u_ctrl_regs and is forced low by scan_mode.
set_isolation iso_eq_outputs \
    -domain PD_EQ \
    -applies_to outputs \
    -isolation_supply SS_AON \
    -clamp_value 0 \
    -isolation_signal eq_isolate \
    -isolation_sense high \
    -location parent

# POWER STATES
add_port_state VDD -state {ON 1.2}
add_port_state VDD_EQ -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Scan shift needs the EQ_ON state, because the region's chains leave through the clamps.
create_pst accordion_pst -supplies {VDD VDD_EQ VSS}
add_pst_state EQ_ON -pst accordion_pst -state {ON ON GND}
add_pst_state EQ_OFF -pst accordion_pst -state {ON OFF GND}
