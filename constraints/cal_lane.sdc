if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}

# CLOCKS
set adc_period [expr {$::sdc_mode eq "shift" ? 20.0 : 7.14}]
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
if {$::sdc_mode eq "func"} {
    # Scan is idle in functional operation: the shift muxes and clock gate overrides hold their functional setting.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$::sdc_mode eq "shift"} {
    # Shift: every scan mux selects its chain and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set adc_clock [at_mean_arrival clk_adc]

# Samples and signs from the top's south pins through its input buffers
set sample_inputs [get_ports {adc_sample[*] adc_sign}]
set_input_delay {*}$adc_clock -max 3.3 $sample_inputs
set_input_delay {*}$adc_clock -min 0.0 $sample_inputs

# Inputs launched by top registers, the synchronized reset among them
set registered_inputs [get_ports {rst_adc_n ctl_* bus_req bus_write bus_addr[*] bus_wdata[*] cal_ref[*] cal_ref_valid}]
set_input_delay {*}$adc_clock -max 3.0 $registered_inputs
set_input_delay {*}$adc_clock -min 0.0 $registered_inputs

# Outputs captured by top registers
set registered_outputs [get_ports {out_* bus_ack bus_rdata[*] bus_sweep_done cal_power[*] cal_power_valid cal_busy}]
set_output_delay {*}$adc_clock -max 3.0 $registered_outputs
set_output_delay {*}$adc_clock -min 0.0 $registered_outputs

# Scan port
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$adc_clock -max 3.0 $scan_inputs
set_input_delay {*}$adc_clock -min 0.0 $scan_inputs
set_output_delay {*}$adc_clock -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$adc_clock -min 0.0 [get_ports {scan_out[*]}]
