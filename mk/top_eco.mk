# TOP: ECO ON THE ROUTED DATABASE
# Repairs timing and electrical limits on a routed top (TOP_VARIANT) with the parasitics that sign-off
# extracted from it (ECO_SPEF_DIR, its parasitics folder), and writes the result as the fill stage of a
# new variant (ECO_VARIANT), from which the flow's own final report and GDS steps continue.
# ECO_SCOPE=clock limits it to the clock edits (clock root twins, port registers' balance);
# ECO_SCOPE=electrical adds electrical and hold repair; ECO_SCOPE=all (the default) adds setup repair.
# ECO_SCOPE=sizing makes the clock edits and setup repair by cell sizing alone, for a second
# round on an ECO's result with sign-off's extraction of it.
# ECO_ANTENNA_DIODES=1 puts a diode at each pin where check_antennas finds a violation on the routed
# database; ECO_ANTENNA_ROUNDS=2 checks the routed result again and adds a second round of diodes (run
# top_r17h: 26 nets to 2, then 0). A diode of the second round that finds no site is removed (the
# second round's legalization stopped the whole ECO of run top_r18e, DPL-0036). ECO_DRT_END_ITER caps
# the detailed route's iterations (8 unless given).
# ECO_FANOUT_TREES=0 leaves the buffer chains of control nets as they are (see eco.tcl).
ECO_VARIANT ?=
ECO_SPEF_DIR ?=
ECO_RESULTS = build/results/ihp-sg13g2/accordion_cal/$(ECO_VARIANT)
ECO_FLOW = $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
             $(foreach corner,slow fast,$(ECO_SPEF_DIR)/$(CELL_CORNER_$(corner)).spef)
# The ECO runs as a chain of sessions: eco.tcl (repair, legalization, first route), one eco_round.tcl
# for each further antenna round, and eco_finish.tcl (fill, result, extraction), each on the database
# that the one before it wrote. Each session starts on one thread with address randomization off
# (setarch -R, inherited by the flow's OpenROAD), and raises its thread count to NUM_CORES only for its
# routes, after its last legalization: the detailed placer's result on a try that fails depended on
# the session's state after a route on several threads (top_s18_eco_d), and runs/top_route.rst gives
# what repeated.
ECO_ANTENNA_ROUNDS ?= 1
ECO_ROUND_LIST = $(if $(filter 1,$(ECO_ANTENNA_DIODES)),$(wordlist 2,$(ECO_ANTENNA_ROUNDS),1 2 3 4 5 6 7 8 9))
ECO_SESSION = setarch $$(uname -m) -R $(ECO_FLOW) NUM_CORES=1 ECO_ROUTE_THREADS=$(NUM_CORES) \
              ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_RESULTS)

.PHONY: eco-top

eco-top:
	@[ -n "$(ECO_VARIANT)" ] && [ "$(ECO_VARIANT)" != "$(TOP_VARIANT)" ] \
	    || { echo "MISS eco-top: ECO_VARIANT must name a variant other than TOP_VARIANT"; exit 1; }
	@missing=0; for file in $(ECO_INPUTS); do \
	    [ -r $$file ] || { echo "MISS eco-top: missing file $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_0_eco_*.odb $(ECO_RESULTS)/6_0_eco_cells.txt $(ECO_RESULTS)/6_1_fill.odb
	# The synthesized netlist goes along, since sign-off's equivalence and design groups read it there.
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO_SESSION) ECO_ODB=$(TOP_RESULTS)/6_final.odb RUN_SCRIPT=flow/accordion_cal/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	last=$(ECO_RESULTS)/6_0_eco_route1.odb; \
	for round in $(ECO_ROUND_LIST); do \
	    $(ECO_SESSION) ECO_ODB=$$last ECO_ROUND=$$round RUN_SCRIPT=flow/accordion_cal/eco_round.tcl \
	        RUN_LOG_NAME_STEM=6_0_eco_round$$round run || exit 1; \
	    [ -r $(ECO_RESULTS)/6_0_eco_round$$round.odb ] || break; \
	    last=$(ECO_RESULTS)/6_0_eco_round$$round.odb; \
	done; \
	$(ECO_SESSION) ECO_ODB=$$last RUN_SCRIPT=flow/accordion_cal/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

# TOP: PATCHES ON THE ROUTED DATABASE
# Each writes its result as the fill stage of a new variant (PATCH_VARIANT), from which the flow's own
# final report and GDS steps continue.
# supply-patch-top closes the TopMetal1 gaps between supply shapes of one net
# (flow/accordion_cal/tm1_gaps.tcl) on a top (TOP_VARIANT) routed before the route stage and the ECO
# closed them. It touches no cell and no signal wire.
# clock-patch-top takes out the clock buffers named in PATCH_CLOCK_BUFFERS, each with a single input
# and loads on its output only, and hangs their loads on their input nets; puts a buffer in front of
# the clock pin of each register in PATCH_CLOCK_DELAYS (pairs of a register and a buffer master); routes
# the changed nets again and fills the sites (flow/accordion_cal/clock_patch.tcl).
PATCH_VARIANT ?=
PATCH_CLOCK_BUFFERS ?=
PATCH_CLOCK_DELAYS ?=
PATCH_RESULTS = build/results/ihp-sg13g2/accordion_cal/$(PATCH_VARIANT)
PATCH_FLOW = $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(PATCH_VARIANT)

define patch_top
	@[ -n "$(PATCH_VARIANT)" ] && [ "$(PATCH_VARIANT)" != "$(TOP_VARIANT)" ] \
	    || { echo "MISS $@: PATCH_VARIANT must name a variant other than TOP_VARIANT"; exit 1; }
	@[ -r $(TOP_RESULTS)/6_final.odb ] || { echo "MISS $@: missing file $(TOP_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(PATCH_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(PATCH_RESULTS)/
	cp $(TOP_RESULTS)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	$(PATCH_FLOW) PATCH_ODB=$(TOP_RESULTS)/6_final.odb PATCH_OUT=$(PATCH_RESULTS) \
	    PATCH_CLOCK_BUFFERS="$(PATCH_CLOCK_BUFFERS)" PATCH_CLOCK_DELAYS="$(PATCH_CLOCK_DELAYS)" RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=6_0_patch run
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	$(PATCH_FLOW) do-6_report
	$(PATCH_FLOW) do-gds
endef

.PHONY: supply-patch-top clock-patch-top

supply-patch-top:
	$(call patch_top,flow/accordion_cal/supply_patch.tcl)

clock-patch-top:
	@[ -n "$(PATCH_CLOCK_BUFFERS)$(PATCH_CLOCK_DELAYS)" ] \
	    || { echo "MISS clock-patch-top: neither PATCH_CLOCK_BUFFERS nor PATCH_CLOCK_DELAYS names a cell"; exit 1; }
	$(call patch_top,flow/accordion_cal/clock_patch.tcl)
