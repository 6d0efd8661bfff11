FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANE_RTL = $(shell sed -e 's/\#.*//' rtl/lane_files.f)
# The top synthesizes the lane as its timing view, so the lane's own modules stay out of its sources.
TOP_RTL = $(filter-out rtl/cal_lane.sv rtl/lane_%.sv,$(shell sed -e 's/\#.*//' rtl/files.f))
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=build \
       NUM_CORES=$(NUM_CORES)
# A variant keeps an experiment's databases apart from the base flow's (build/results/.../VARIANT).
LANE_VARIANT ?= base
TOP_VARIANT ?= base
LANE_FLOW = $(ORFS) DESIGN_CONFIG=flow/cal_lane/config.mk RTL_FILES="$(LANE_RTL)" FLOW_VARIANT=$(LANE_VARIANT)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/accordion_cal/config.mk RTL_FILES="$(TOP_RTL)" FLOW_VARIANT=$(TOP_VARIANT)

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS = $(foreach m,$(SRAMS),$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,build/kit/$(m)_$(c).lib))

LANE_RESULTS = build/results/ihp-sg13g2/cal_lane/$(LANE_VARIANT)
TOP_RESULTS = build/results/ihp-sg13g2/accordion_cal/$(TOP_VARIANT)
LANE_VIEWS = build/views/cal_lane

.PHONY: all synth-lane place-lane pin-positions-lane cts-lane route-lane final-lane views-lane clock-lane abstract-lane synth-top place-top floorplan-top early early-lane early-top \
        check-floorplan timing-lane timing-top clean ci model convergence check-reset-x check-powercycle-x check-crossing check-mutant-load

all: place-top

# KIT VIEWS
# The kit's SRAM views give the output limit in farads (6.4e-14) in a file whose unit is the pF, which stops
# repair (RSZ-0169). The flow reads copies with the limit at the tables' last load, 0.064 pF.
build/kit/%.lib: $(PLATFORM_LIB)/%.lib
	mkdir -p build/kit
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# LANE
synth-lane: $(SRAM_LIBS)
	$(LANE_FLOW) synth
	COUNT_ODB=$(LANE_RESULTS)/1_synth.odb openroad -no_init -exit scripts/count_cells.tcl | tee $(LANE_RESULTS)/cell_count.txt

# ORFS's macro placer refuses the turned SRAMs (MPL-0006 judges them unturned), so the floorplan step
# places them and its database stands in for the macro step's. The floorplan is redone whenever a
# script of the block's flow changes, since ORFS does not track its hooks. The hooks of the tree and
# routing steps send back only their own step.
LANE_REPORT_SCRIPTS = flow/cal_lane/views.tcl flow/cal_lane/clock_report.tcl
LANE_CTS_SCRIPTS = flow/cal_lane/clock.tcl flow/cal_lane/clock_lead.tcl flow/lib/sram_lead.tcl
LANE_ROUTE_SCRIPTS = flow/cal_lane/fastroute.tcl flow/cal_lane/global_route.tcl flow/cal_lane/pre_global_route.tcl \
                     flow/cal_lane/sram_drivers.tcl flow/cal_lane/detail_route.tcl
$(LANE_RESULTS)/2_1_floorplan.odb: $(SRAM_LIBS) \
                                   $(filter-out $(LANE_REPORT_SCRIPTS) $(LANE_CTS_SCRIPTS) $(LANE_ROUTE_SCRIPTS),$(wildcard flow/cal_lane/* flow/lib/*)) \
                                   constraints/cal_lane.sdc $(LANE_RTL)
	$(LANE_FLOW) $(LANE_RESULTS)/1_synth.odb
	$(LANE_FLOW) do-2_1_floorplan
	cp $(LANE_RESULTS)/2_1_floorplan.odb $(LANE_RESULTS)/2_2_floorplan_macro.odb

$(LANE_RESULTS)/3_6_place_repair_timing.odb: $(LANE_RESULTS)/2_1_floorplan.odb
	$(LANE_FLOW) place place_repair_timing

place-lane: $(LANE_RESULTS)/3_6_place_repair_timing.odb

# The lane's pins are frozen at the positions of the abstract that the top is placed with.
pin-positions-lane:
	python3 flow/cal_lane/pin_positions.py $(LANE_VIEWS)/cal_lane.lef flow/cal_lane/pin_positions.tcl

# ORFS's tree step reads 3_place.odb, its copy of the detailed placement, so the repaired placement takes
# its place first.
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_CTS_SCRIPTS)
	cp $< $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) cts

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_ROUTE_SCRIPTS)
	$(LANE_FLOW) route

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) finish

cts-lane: $(LANE_RESULTS)/4_cts.odb
route-lane: $(LANE_RESULTS)/5_route.odb
final-lane: $(LANE_RESULTS)/6_final.odb

# The lane's abstract and one timing view per corner, each corner in a session of its own. Views of a
# lane without its clock tree carry the unbuffered clock net (some 17 ns) as clock tree path arcs; the
# top is placed with ideal clocks, so its copies drop them.
abstract-lane: $(LANE_VIEWS)/cal_lane.lef

$(LANE_VIEWS)/cal_lane.lef: $(LANE_RESULTS)/3_6_place_repair_timing.odb
	$(LANE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=slow
	$(LANE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=fast
	$(LANE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=typ
	mkdir -p $(LANE_VIEWS)
	cp $(LANE_RESULTS)/cal_lane.lef $(LANE_VIEWS)/
	for corner in slow fast typ; do \
	    python3 scripts/ideal_clock_view.py $(LANE_RESULTS)/cal_lane_$$corner.lib $(LANE_VIEWS)/cal_lane_$$corner.lib || exit 1; \
	done

# The routed lane's abstract and timing views, with its clock tree in the arcs, each corner in a session of
# its own so that no corner's clock-to-output leaks into another's view.
LANE_ROUTED_VIEWS ?= build/views/cal_lane_routed
LANE_SPEF = $(LANE_RESULTS)/6_final.spef
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_fast = fast_1p32V_m40C
CELL_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ = typ_1p20V_25C
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib $(foreach m,$(SRAMS),build/kit/$(m)_$(SRAM_CORNER_$(1)).lib)

views-lane: $(LANE_ROUTED_VIEWS)/cal_lane.lef

# Each view takes its setup constraints from a second model with every data input at the library's largest
# transition (flow/cal_lane/views.tcl, scripts/view_setup_merge.py).
VIEW_SETUP_SLEW = 2.5

$(LANE_ROUTED_VIEWS)/cal_lane.lef: $(LANE_RESULTS)/6_final.odb flow/cal_lane/views.tcl constraints/cal_lane.sdc scripts/view_setup_merge.py
	mkdir -p $(LANE_ROUTED_VIEWS)
	$(foreach corner,slow fast typ,VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" \
	    VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_SPEF) VIEW_DIR=$(LANE_ROUTED_VIEWS) VIEW_SETUP_SLEW=$(VIEW_SETUP_SLEW) \
	    openroad -threads $(NUM_CORES) -no_init -exit flow/cal_lane/views.tcl > $(LANE_ROUTED_VIEWS)/$(corner).log 2>&1 || exit 1; \
	    python3 scripts/view_setup_merge.py $(LANE_ROUTED_VIEWS)/cal_lane_$(corner).lib $(LANE_ROUTED_VIEWS)/cal_lane_$(corner)_setup.lib || exit 1;)

# Clock tree figures of a lane stage at slow and fast: insertion, skew and each SRAM's clock lead.
LANE_CLOCK_STAGE ?= 6_final
clock-lane:
	$(foreach corner,slow fast,CLOCK_LIBS="$(call corner_libs,$(corner))" CLOCK_ODB=$(LANE_RESULTS)/$(LANE_CLOCK_STAGE).odb \
	    CLOCK_SPEF=$(LANE_RESULTS)/$(LANE_CLOCK_STAGE).spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -threads $(NUM_CORES) -no_init -exit flow/cal_lane/clock_report.tcl > $(LANE_RESULTS)/clock_$(LANE_CLOCK_STAGE)_$(corner).txt || exit 1; \
	    tail -n 8 $(LANE_RESULTS)/clock_$(LANE_CLOCK_STAGE)_$(corner).txt;)

# TOP
# The top reads the lane's frozen abstract: it needs the views to exist, and a later lane run whose pins
# stay put does not send the top back to synthesis.
synth-top: $(SRAM_LIBS) | $(LANE_VIEWS)/cal_lane.lef
	$(TOP_FLOW) synth
	COUNT_ODB=$(TOP_RESULTS)/1_synth.odb openroad -no_init -exit scripts/count_cells.tcl | tee $(TOP_RESULTS)/cell_count.txt

TOP_ROUTE_SCRIPTS = flow/accordion_cal/clock.tcl flow/accordion_cal/clock_lead.tcl flow/lib/sram_lead.tcl flow/accordion_cal/legalize_limit.tcl flow/accordion_cal/pre_cts.tcl flow/accordion_cal/rebuffer_chains.tcl flow/accordion_cal/lane_antennas.tcl \
                    flow/accordion_cal/region_supply.tcl flow/accordion_cal/clock_balance.tcl \
                    flow/accordion_cal/clock_report.tcl flow/accordion_cal/pre_route.tcl flow/accordion_cal/supply_taps.tcl \
                    flow/accordion_cal/lane_edges.tcl flow/accordion_cal/supply_spines.tcl \
                    flow/accordion_cal/supply_straps.tcl flow/accordion_cal/eco.tcl flow/accordion_cal/eco_lib.tcl \
                    flow/accordion_cal/eco_round.tcl flow/accordion_cal/eco_finish.tcl \
                    flow/accordion_cal/clock_gates.tcl flow/accordion_cal/grt_repair.tcl flow/accordion_cal/port_clock.tcl \
                    flow/accordion_cal/port_buffers.tcl flow/accordion_cal/fanout_trees.tcl flow/accordion_cal/recentre.tcl flow/accordion_cal/spread_hotspots.tcl \
                    flow/accordion_cal/output_band.tcl flow/accordion_cal/tm1_gaps.tcl flow/accordion_cal/supply_patch.tcl \
                    flow/accordion_cal/clock_patch.tcl
$(TOP_RESULTS)/2_1_floorplan.odb: $(SRAM_LIBS) $(filter-out $(TOP_ROUTE_SCRIPTS),$(wildcard flow/accordion_cal/* flow/lib/*)) \
                                  constraints/accordion_cal.sdc $(TOP_RTL) | $(LANE_VIEWS)/cal_lane.lef
	$(TOP_FLOW) $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_1_floorplan.odb
	$(TOP_FLOW) place place_repair_timing

place-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb

floorplan-top: $(TOP_RESULTS)/2_1_floorplan.odb
	$(TOP_FLOW) floorplan

# CHECKS
# The top is judged on its placed database once it exists, else on its synthesized netlist.
LANE_PLACED = $(LANE_RESULTS)/3_6_place_repair_timing.odb
TOP_PLACED = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_EARLY = $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_RESULTS)/1_2_yosys.v)
TOP_FLOORPLAN = $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_RESULTS)/2_floorplan.odb)

early: early-lane early-top

early-lane: $(LANE_PLACED)
	signoff run signoff/cal_lane.toml --early $(LANE_PLACED)

early-top: synth-top
	signoff run signoff/accordion_cal.toml -D lane_views=$(LANE_VIEWS) --early $(TOP_EARLY)

# The check must pass on the flow's databases and fail on a lane whose ring faces away from its logic.
check-floorplan: $(LANE_PLACED) floorplan-top
	openroad -python -exit scripts/check_floorplan.py --lane $(LANE_PLACED) --top $(TOP_FLOORPLAN)
	mkdir -p build/faults
	FAULT_ODB=$(LANE_PLACED) FAULT_OUT=build/faults/turned_ring.odb openroad -no_init -exit tests/faults/turned_ring.tcl
	! openroad -python -exit scripts/check_floorplan.py --lane-only --lane build/faults/turned_ring.odb \
	    > build/faults/turned_ring.log 2>&1
	grep -q "MISS lane ring pin edge faces west" build/faults/turned_ring.log
	@echo "check-floorplan: the turned ring was refused"
	FAULT_ODB=$(TOP_FLOORPLAN) FAULT_OUT=build/faults/table_outside.odb openroad -no_init -exit tests/faults/table_outside.tcl
	! openroad -python -exit scripts/check_floorplan.py --lane $(LANE_PLACED) --top build/faults/table_outside.odb \
	    > build/faults/table_outside.log 2>&1
	grep -q "MISS top: u_eq_coef_table/u_sram/u_macro inside the core" build/faults/table_outside.log
	@echo "check-floorplan: the table outside the core was refused"

# TESTS
ci:
	scripts/ci.sh

model:
	python3 model/gen_cases.py

convergence:
	python3 model/convergence.py

check-reset-x:
	scripts/fourstate/check.sh reset

check-powercycle-x:
	scripts/fourstate/check.sh powercycle

check-crossing:
	scripts/crossing/check.sh

check-mutant-load:
	scripts/fourstate/mutant_load.sh


# TIMING AT THE SLOW CORNER
SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS))
STAGE ?= 3_6_place_repair_timing
MODE ?= func

timing-lane:
	TIMING_ODB=$(LANE_RESULTS)/$(STAGE).odb TIMING_SDC=constraints/cal_lane_$(MODE).sdc TIMING_LIBS="$(SLOW_LIBS)" \
	openroad -no_init -exit flow/lib/report_timing.tcl | tee $(LANE_RESULTS)/timing_$(STAGE)_$(MODE).txt

timing-top:
	TIMING_ODB=$(TOP_RESULTS)/$(STAGE).odb TIMING_SDC=constraints/accordion_cal_$(MODE).sdc \
	TIMING_LIBS="$(SLOW_LIBS) $(LANE_VIEWS)/cal_lane_slow.lib" \
	openroad -no_init -exit flow/lib/report_timing.tcl | tee $(TOP_RESULTS)/timing_$(STAGE)_$(MODE).txt

# PICTURE
doc/images/top_placed.png: $(TOP_PLACED)
	PICTURE_ODB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

doc/images/top_routed.png: $(TOP_RESULTS)/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

clean:
	rm -rf build/kit build/results build/logs build/reports build/objects build/views build/signoff

# CHECKS OF SCAN AND POWER DOMAINS
# Each check runs on the routed database once it exists, else on the placed one. Its deliberate faults
# are refused first, so that the target ends with the verdict on the real database.
LANE_CHECKED = $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb) $(LANE_RESULTS)/3_6_place_repair_timing.odb)
TOP_CHECKED = $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_6_place_repair_timing.odb)
CHECKS_WORK = build/checks_work

.PHONY: check-scan-lane check-scan-top check-domains

check-scan-lane:
	@echo "check-scan-lane: database $(LANE_CHECKED)"
	mkdir -p $(CHECKS_WORK)/faults
	FAULT_ODB=$(LANE_CHECKED) FAULT_OUT=$(CHECKS_WORK)/faults/lane_scan_swap.odb FAULT_CHAIN=0 \
	    openroad -no_init -exit tests/faults/scan_swap.tcl
	! scripts/scan/check.sh check-scan-lane $(CHECKS_WORK)/faults/lane_scan_swap.odb $(CHECKS_WORK)/scan/lane_swap \
	    > $(CHECKS_WORK)/faults/lane_scan_swap.log 2>&1
	grep "^MISS [0-9]* of [0-9]* scan flops on a chain" $(CHECKS_WORK)/faults/lane_scan_swap.log
	@echo "check-scan-lane: the swapped chain was refused"
	scripts/scan/check.sh check-scan-lane $(LANE_CHECKED) $(CHECKS_WORK)/scan/lane

check-scan-top:
	@echo "check-scan-top: database $(TOP_CHECKED)"
	mkdir -p $(CHECKS_WORK)/faults
	FAULT_ODB=$(TOP_CHECKED) FAULT_OUT=$(CHECKS_WORK)/faults/top_scan_swap.odb FAULT_CHAIN=19 \
	    openroad -no_init -exit tests/faults/scan_swap.tcl
	! scripts/scan/check.sh check-scan-top $(CHECKS_WORK)/faults/top_scan_swap.odb $(CHECKS_WORK)/scan/top_swap \
	    > $(CHECKS_WORK)/faults/top_scan_swap.log 2>&1
	grep "^MISS [0-9]* of [0-9]* scan flops on a chain" $(CHECKS_WORK)/faults/top_scan_swap.log
	@echo "check-scan-top: the swapped chain was refused"
	FAULT_ODB=$(TOP_CHECKED) FAULT_OUT=$(CHECKS_WORK)/faults/top_isolation_scan_term.odb \
	    openroad -no_init -exit tests/faults/isolation_scan_term.tcl
	! scripts/scan/check.sh check-scan-top $(CHECKS_WORK)/faults/top_isolation_scan_term.odb \
	    $(CHECKS_WORK)/scan/top_isolation_scan_term > $(CHECKS_WORK)/faults/top_isolation_scan_term.log 2>&1
	grep "^MISS chain 19: [0-9]* of [0-9]* bits wrong" $(CHECKS_WORK)/faults/top_isolation_scan_term.log
	grep "^MISS chain 20: [0-9]* of [0-9]* bits wrong" $(CHECKS_WORK)/faults/top_isolation_scan_term.log
	@echo "check-scan-top: the isolation enable without its scan_mode term was refused"
	scripts/scan/check.sh check-scan-top $(TOP_CHECKED) $(CHECKS_WORK)/scan/top

check-domains:
	@echo "check-domains: database $(TOP_CHECKED)"
	mkdir -p $(CHECKS_WORK)/faults
	for kind in buffer bypass diode; do \
	    FAULT_ODB=$(TOP_CHECKED) FAULT_OUT=$(CHECKS_WORK)/faults/domain_$$kind.odb FAULT_KIND=$$kind \
	        openroad -no_init -exit tests/faults/power_domain.tcl || exit 1; \
	    ! openroad -python -exit scripts/domains/check.py $(CHECKS_WORK)/faults/domain_$$kind.odb \
	        > $(CHECKS_WORK)/faults/domain_$$kind.log 2>&1 || exit 1; \
	    grep -F -f $(CHECKS_WORK)/faults/domain_$$kind.odb.expect $(CHECKS_WORK)/faults/domain_$$kind.log || exit 1; \
	    echo "check-domains: the $$kind fault was refused"; \
	done
	openroad -python -exit scripts/domains/check.py $(TOP_CHECKED) > $(CHECKS_WORK)/domains.log 2>&1; \
	    status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039" $(CHECKS_WORK)/domains.log; \
	    grep -q "^domains: 0 misses" $(CHECKS_WORK)/domains.log && [ $$status -eq 0 ] \
	    && echo "check-domains PASS" || { echo "check-domains FAIL"; exit 1; }

# Further stages and checks, one file each.
-include $(sort $(wildcard mk/*.mk))
