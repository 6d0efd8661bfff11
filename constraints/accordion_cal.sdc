if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}

# CLOCKS
set adc_period [expr {$::sdc_mode eq "shift" ? 20.0 : 7.14}]
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
if {$::sdc_mode in {func bypass}} {
    # Scan is idle in functional operation: the shift muxes, clock gate overrides and reset bypasses hold their functional setting.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$::sdc_mode eq "shift"} {
    # Shift: every scan mux selects its chain, every clock gate is held open and the resets bypass their synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# EQUALIZER OFF
if {$::sdc_mode eq "bypass"} {
    # With VDD_EQ switched off the always-on sequencer holds the clamps shut and the output on the bypass
    # path, so both of its outputs are constants in this mode and no path from the region reaches VDD logic.
    # The case is set where each leaves ctrl_regs: the isolation enable is a gate after its register, whose
    # reset to 1 synthesis builds with inverters.
    set_case_analysis 1 [get_pins -of_objects [get_nets eq_isolate] -filter "direction == output"]
    set_case_analysis 0 [get_pins -of_objects [get_nets eq_selected] -filter "direction == output"]
}

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {chop_sign[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK CROSSINGS
# The port holds write, address and data stable while its request is up, and the bridge holds its read data
# from the acknowledge until the next access ends; neither set of registers has a reset, so a reset on either
# side leaves them held. Each handshake goes through a two-flop synchronizer, so one clk_adc period bounds
# every crossing path and a hold check has no meaning.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_cfg]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through their own synchronizer, and each clears
# registers of its own domain only: the register port learns of a clk_adc reset only through its
# synchronizers of the bridge's ready and acknowledge. The bound keeps the pin-to-synchronizer paths within
# one clk_adc period; in shift, where the scan bypass takes each pin to every register of its domain,
# within one shift period.
set_max_delay $adc_period -ignore_clock_latency -from [get_ports {rst_adc_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_adc_n rst_cfg_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set adc_clock [at_mean_arrival clk_adc]
set cfg_clock [at_mean_arrival clk_cfg]

# South edge: samples from the sub-ADC retimers, chop signs to the choppers
set sample_inputs [get_ports {adc_sample[*] adc_sign[*]}]
set_input_delay {*}$adc_clock -max 2.9 $sample_inputs
set_input_delay {*}$adc_clock -min 0.0 $sample_inputs
set_output_delay {*}$adc_clock -max 3.9 [get_ports {chop_sign[*]}]
set_output_delay {*}$adc_clock -min 0.0 [get_ports {chop_sign[*]}]

# North edge: corrected stream to the decimator
set stream_outputs [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$adc_clock -max 3.2 $stream_outputs
set_output_delay {*}$adc_clock -min 0.0 $stream_outputs

# West edge: register port
set port_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set port_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 10.0 $port_inputs
set_input_delay {*}$cfg_clock -min 0.0 $port_inputs
set_output_delay {*}$cfg_clock -max 10.0 $port_outputs
set_output_delay {*}$cfg_clock -min 0.0 $port_outputs

# East edge: scan port, chain 16 on clk_cfg and every other chain on clk_adc
set adc_chains {}
for {set chain 0} {$chain < 21} {incr chain} {
    if {$chain != 16} {
        lappend adc_chains $chain
    }
}
set adc_scan_inputs [get_ports [lmap chain $adc_chains {format {scan_in[%d]} $chain}]]
set adc_scan_outputs [get_ports [lmap chain $adc_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$adc_clock -max 2.0 $adc_scan_inputs
set_input_delay {*}$adc_clock -min 0.0 $adc_scan_inputs
set_output_delay {*}$adc_clock -max 2.0 $adc_scan_outputs
set_output_delay {*}$adc_clock -min 0.0 $adc_scan_outputs
set_input_delay {*}$cfg_clock -max 2.0 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_clock -max 2.0 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[16]}]

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$adc_clock -max 2.0 $scan_controls
set_input_delay {*}$adc_clock -min 0.0 $scan_controls
set_input_delay {*}$cfg_clock -max 2.0 -add_delay $scan_controls
set_input_delay {*}$cfg_clock -min 0.0 -add_delay $scan_controls
