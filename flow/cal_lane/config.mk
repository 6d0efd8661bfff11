export DESIGN_NAME = cal_lane
export DESIGN_NICKNAME = cal_lane
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/cal_lane.sdc
export LANE_SDC = $(SDC_FILE)

# LIBRARIES
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),build/kit/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140

# FLOORPLAN
# Outline from the first synthesis: 57% of the lane holds its cells and both SRAMs.
export DIE_AREA = 0 0 654.72 1013.04
export CORE_AREA = 0.96 3.78 653.76 1009.26
# The top is placed against the lane's abstract, so every signal pin stays where that abstract has it
# (pins.tcl chose the edges, and the first placement the positions); io_pins.tcl adds the pins that came
# after it.
export PRE_IO_PLACEMENT_TCL = flow/cal_lane/io_pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PDN_TCL = flow/cal_lane/pdn.tcl
export POST_FLOORPLAN_TCL = flow/cal_lane/floorplan.tcl
export MAKE_TRACKS = flow/lib/tracks.tcl

# TIMING
# Sign-off found up to 0.3 ns less setup slack, 26% more slew and 5% more load than the flow's last
# estimate on the routed lane (runs/lane_signoff.rst), so repair keeps these margins.
export LAYER_PARASITICS_FILE = flow/cal_lane/parasitics.tcl
export CAP_MARGIN = 30
export SLEW_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.4

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/cal_lane/scan_stitch.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cal_lane/clock.tcl
# Hold is repaired to 0.1 ns beyond the SDC's uncertainty. With 0.05 ns the lane's own sign-off read
# +0.007 ns at fast on its scan paths into u_input (lane_s4), and flat timing across the top read the
# same paths at -0.026 ns inside u_lane2 (top_s5_eco2), whose clock comes from the top's tree.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = flow/cal_lane/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/cal_lane/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/cal_lane/global_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/cal_lane/detail_route.tcl

# FILL
# Filler cells only: decap cells placed after detailed routing can break spacing to the wires.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
