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
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cal_lane.lef
}
