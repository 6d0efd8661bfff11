export DESIGN_NAME = accordion_cal
export DESIGN_NICKNAME = accordion_cal
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/accordion_cal.sdc
export TOP_SDC = $(SDC_FILE)

# LIBRARIES
# The lane enters as a hardened block: its abstract and one timing view per corner, each written alone.
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_VIEWS = build/views/cal_lane
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/lef/$(m).lef) $(LANE_VIEWS)/cal_lane.lef
LANE_GDS ?= build/results/ihp-sg13g2/cal_lane/base/6_final.gds
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT)/gds/$(m).gds) $(LANE_GDS)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_slow_1p08V_125C.lib) $(LANE_VIEWS)/cal_lane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_fast_1p32V_m55C.lib) $(LANE_VIEWS)/cal_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_typ_1p20V_25C.lib) $(LANE_VIEWS)/cal_lane_typ.lib
export CORNERS = slow fast
export LIB_FILES = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140

# FLOORPLAN
# Outline from the synthesis with the pipelined equalizer: standard cells of all levels with scan and the
# ten SRAMs fill 53% of the core, which is twice as wide as it is tall (54.9% in the first outline).
export DIE_AREA = 0 0 2808.96 1409.94
export CORE_AREA = 9.6 7.56 2799.36 1402.38
export POST_FLOORPLAN_TCL = flow/accordion_cal/floorplan.tcl
# Where the estimate ring stands between the region's middle (0) and its east end (1); see floorplan.tcl.
export RING_EAST_SHIFT ?= 0.95
# Rows of the VDD band along the north edge, counted to the VSS rail below them (floorplan.tcl).
export NORTH_BAND_ROWS ?= 6
export PDN_TCL = flow/accordion_cal/pdn.tcl
export POST_PDN_TCL = flow/accordion_cal/pdn_ends.tcl
export MAKE_TRACKS = flow/lib/tracks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routability-driven placement inflates cells until a group's target density passes this bound. At the
# default of 0.99 the VDD_EQ group's target reached 0.98 and the placer diverged (GPL-0305, run top_r18a);
# at 0.85 it stops earlier (final placement area +21%, run top_r18c). Without routability-driven
# placement (+4%) the strip north of the fence filled up and the tree's legalization failed there
# (DPL-0036, run top_r18b).
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.85
export PRE_GLOBAL_PLACE_TCL = flow/accordion_cal/strip_density.tcl
export POST_GLOBAL_PLACE_TCL = flow/accordion_cal/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/accordion_cal/eq_cells.tcl
# Global placement spills some logic into the channels beside the 1,000 um tall lanes, from where the
# nearest free row can lie 1,000 um away (in microns here).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 1100}
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/accordion_cal/eq_repair.tcl
# ORFS's improvement step after legalization left cells off their sites under the ring's keep-out
# (run top_r18b): it runs in the flow's own hook instead, followed by a second legalization.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = flow/accordion_cal/detail_place.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/accordion_cal/pre_cts.tcl
export POST_CTS_TCL = flow/accordion_cal/clock.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = flow/accordion_cal/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/accordion_cal/pre_route.tcl
# The stock repair at global route is left out: its incremental global route after legalization ran for
# over half an hour without ending (run top_r12), and its buffers join no VDD_EQ group. The flow's own
# repair on the global routes takes its place (POST_GLOBAL_ROUTE_TCL).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/accordion_cal/grt_repair.tcl
# Global routing may end with a few edges over capacity, which detailed routing then resolves or reports
# as violations that sign-off counts. The global route's overflow is recorded with each run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna repair at global route runs at the end of the flow's own repair (POST_GLOBAL_ROUTE_TCL), not in
# the stock stage: after the stock repair's diodes and jumpers, repair_design stopped on the parasitics
# estimate (EST-0104, runs top_r12b and top_r14).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# The flow's own repair ends with three jumper-only antenna rounds (no cells, so no site or supply domain
# is needed): 144 violations on global routes became 61 in run top_r15f and 80 were left in top_r15i.
export GRT_ANTENNA_JUMPERS ?= 3
# GRT_RECENTRE=1 moves the VDD_EQ group's combinational cells to the median of their neighbours before
# global routing (flow/accordion_cal/recentre.tcl). It served top_r13's placement, whose group cells the
# old fence rule had left on the southern row: on top_r15i's tree, setup after repair on global routes
# read -1.371 ns with it (top_r17a) against -2.803 ns without (top_r15i). On a placement made with the
# corrected rule it pulls chains apart (cells moved a millimetre from their neighbours on top_r18c):
# on top_r18c's tree, -1.663 ns with it (top_r18d) against +0.011 ns without (top_r18g). Off by default.
export GRT_RECENTRE ?= 0
# No antenna rounds after detailed routing: in run top_r13 the first pass ended with no violation, and
# after the round's 53 diodes the second pass stayed at 99 shorts between the table and the region for
# eight stubborn iterations (about 10 minutes each). The antennas that are left go to sign-off's check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The lane's SRAM input rule (flow/cal_lane/global_route.tcl) is not run at the top: after antenna
# repair its parasitics estimate stopped the route stage (EST-0104, run top_r12b), and it ends with a
# repair round and incremental routing like the one above. The top's two SRAMs are left to sign-off's
# slew checks.

# FILL
# Filler cells only: decap cells placed after detailed routing can break spacing to the wires. Those
# inside the VDD_EQ fence take its supply before the final report's global connection.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FINAL_REPORT_TCL = flow/accordion_cal/region_supply.tcl
# The final report's own drop analysis stops the stage: filler cells in the rows at the strip's west
# end have VDD rails that reach no strap (PSM-0069, run top_r12c). It is left out here; sign-off's IR
# check and make ir-maps judge the grid, and the floating rows stand as an open item.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
