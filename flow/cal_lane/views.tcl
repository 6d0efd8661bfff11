set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from it, the clock port's too, so the
# view is written with the port drivers left out. The top times its own drivers.
rename set_driving_cell lane_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/cal_lane_func.sdc
rename set_driving_cell {}
rename lane_set_driving_cell set_driving_cell

# VIEWS
# The clock tree stays in the arcs, and only the source latency is cleared.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/cal_lane_$corner.lib

# SETUP AT THE SLOWEST LEGAL INPUT SLEW
# write_timing_model gives each input's setup and hold as a scalar taken at the input slew of the session
# (sharp here), so a view read with a slowly driven pin is optimistic for setup: the top of top_s3 drove
# 313 of the lanes' 492 data inputs at over 0.5 ns (up to 2.1 ns), and flat timing read setup 0.42 ns
# worse than sign-off with the views at u_lane2/bus_req (0.665 ns at the pin). A second model is written
# with every data input at the library's largest transition (VIEW_SETUP_SLEW), and the view takes its
# setup values from it (scripts/view_setup_merge.py); hold stays from the sharp model, where it is
# largest.
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] eq "clk_adc" ? [continue] : $port}}]
set_input_transition $::env(VIEW_SETUP_SLEW) $data_inputs
write_timing_model $::env(VIEW_DIR)/cal_lane_${corner}_setup.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cal_lane.lef
}
