# POWER INTENT, IR MAPS AND IDLE POWER
# Each target refuses its deliberate faults first and ends with the verdict on the real input. A fault
# file names, on its "# expect:" line, the line the check must print for it.
POWER_WORK ?= build/power
POWER_THREADS ?= 3
POWER_TOP_ODB = $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_6_place_repair_timing.odb)
ODB_PYTHON = openroad -python -exit
QUIET_OPENROAD = grep -v "^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039"

.PHONY: check-upf ir-maps ir-maps-lane ir-maps-top idle-power activity-bench

# POWER INTENT
# Repair cells get their supply pins at the final report, so only a database from before it may have
# cells with unconnected supply pins.
UPF_FAULTS = sense elements syntax
UPF_ALLOW = $(if $(filter %6_final.odb,$(POWER_TOP_ODB)),,--allow-unconnected)

check-upf:
	@echo "check-upf: upf/accordion_cal.upf against $(POWER_TOP_ODB)"
	mkdir -p $(POWER_WORK)/upf
	for fault in $(UPF_FAULTS); do \
	    sed -f tests/faults/upf_$$fault.sed upf/accordion_cal.upf > $(POWER_WORK)/upf/upf_$$fault.upf; \
	    ! cmp -s upf/accordion_cal.upf $(POWER_WORK)/upf/upf_$$fault.upf || exit 1; \
	    ! $(ODB_PYTHON) scripts/power/upf_check.py --upf $(POWER_WORK)/upf/upf_$$fault.upf \
	        --odb $(POWER_TOP_ODB) $(UPF_ALLOW) > $(POWER_WORK)/upf/upf_$$fault.log 2>&1 || exit 1; \
	    grep -F "$$(sed -n 's/^# expect: //p' tests/faults/upf_$$fault.sed)" $(POWER_WORK)/upf/upf_$$fault.log || exit 1; \
	    echo "check-upf: the $$fault fault was refused"; \
	done
	$(ODB_PYTHON) scripts/power/upf_check.py --upf upf/accordion_cal.upf --odb $(POWER_TOP_ODB) $(UPF_ALLOW) \
	    > $(POWER_WORK)/upf/upf_check.log 2>&1; status=$$?; $(QUIET_OPENROAD) $(POWER_WORK)/upf/upf_check.log; \
	    exit $$status

# IR MAPS
# Read from the ir folders of the sign-off runs (signoff run ... --only ir,power). The limits are the
# lane's and the top's shares of the static drop at the peak workload.
LANE_IR ?= build/signoff/cal_lane/ir
TOP_IR ?= build/signoff/accordion_cal/ir
LANE_IR_LIMIT = 0.5
TOP_IR_LIMIT = 1.1
IR_FAULTS = unparsed over_limit

ir-maps: ir-maps-lane ir-maps-top

ir-maps-lane:
	@echo "ir-maps-lane: $(LANE_IR) on $(LANE_RESULTS)/6_final.odb"
	mkdir -p $(POWER_WORK)/ir/faults
	for fault in $(IR_FAULTS); do \
	    mkdir -p $(POWER_WORK)/ir/faults/$$fault; \
	    test -f $(LANE_IR)/VDD.voltage.csv || exit 1; \
	    sed -f tests/faults/ir_$$fault.sed $(LANE_IR)/VDD.voltage.csv > $(POWER_WORK)/ir/faults/$$fault/VDD.voltage.csv; \
	    ! $(ODB_PYTHON) scripts/power/ir_map.py --ir $(POWER_WORK)/ir/faults/$$fault --rails VDD \
	        --odb $(LANE_RESULTS)/6_final.odb --limit-pct $(LANE_IR_LIMIT) --out $(POWER_WORK)/ir/faults/$$fault \
	        > $(POWER_WORK)/ir/faults/$$fault.log 2>&1 || exit 1; \
	    grep -F "$$(sed -n 's/^# expect: //p' tests/faults/ir_$$fault.sed)" $(POWER_WORK)/ir/faults/$$fault.log || exit 1; \
	    echo "ir-maps-lane: the $$fault fault was refused"; \
	done
	$(ODB_PYTHON) scripts/power/ir_map.py --ir $(LANE_IR) --rails VDD VSS --odb $(LANE_RESULTS)/6_final.odb \
	    --limit-pct $(LANE_IR_LIMIT) --out $(POWER_WORK)/ir > $(POWER_WORK)/ir/lane.log 2>&1; \
	    status=$$?; $(QUIET_OPENROAD) $(POWER_WORK)/ir/lane.log; exit $$status

# The top is fed only at its north taps: six for VDD and four for VDD_EQ, each with a VSS tap beside it.
ir-maps-top:
	@echo "ir-maps-top: $(TOP_IR) on $(POWER_TOP_ODB)"
	mkdir -p $(POWER_WORK)/ir
	$(ODB_PYTHON) scripts/power/ir_map.py --odb $(POWER_TOP_ODB) --taps VDD=6 VDD_EQ=4 VSS=10 \
	    --ir $(TOP_IR) --rails VDD VDD_EQ VSS --limit-pct $(TOP_IR_LIMIT) --out $(POWER_WORK)/ir \
	    > $(POWER_WORK)/ir/top.log 2>&1; status=$$?; $(QUIET_OPENROAD) $(POWER_WORK)/ir/top.log; exit $$status

# IDLE POWER
# Both figures come from one gate-level bench on the same netlists, with the same parasitics and the
# typical corner. Before the top is routed, its synthesized netlist is used without parasitics.
POWER_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP_RESULTS)/1_2_yosys.v)
POWER_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
POWER_SPEF ?= $(if $(wildcard $(TOP_RESULTS)/6_final.spef),. $(TOP_RESULTS)/6_final.spef) \
              $(foreach lane,0 1 2 3,u_lane$(lane) $(LANE_RESULTS)/6_final.spef)
ACTIVITY_BENCH = $(POWER_WORK)/activity/obj/power_bench

$(ACTIVITY_BENCH): $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) tb/accordion_cal_tb.sv \
                   scripts/power/power_bench.sv scripts/power/icg_model.sv \
                   scripts/power/rename_divider.py scripts/power/activity_build.sh
	scripts/power/activity_build.sh $(POWER_WORK)/activity $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) $(POWER_THREADS)

activity-bench: $(ACTIVITY_BENCH)

# The fault takes its idle window inside a frame, which must exceed the limit.
idle-power: $(ACTIVITY_BENCH)
	@echo "idle-power: $(POWER_TOP_NETLIST) with $(POWER_LANE_NETLIST)"
	mkdir -p $(POWER_WORK)/idle/faults
	! python3 scripts/power/idle_ratio.py --bench $(ACTIVITY_BENCH) --top-netlist $(POWER_TOP_NETLIST) \
	    --lane-netlist $(POWER_LANE_NETLIST) --spef $(POWER_SPEF) --work $(POWER_WORK)/idle/faults \
	    --threads $(POWER_THREADS) --idle-window $$(cat tests/faults/idle_window_frame.txt) \
	    > $(POWER_WORK)/idle/faults/ratio.log 2>&1
	grep "^IDLE POWER FAIL: the standard cells' idle power is over the limit" $(POWER_WORK)/idle/faults/ratio.log
	@echo "idle-power: an idle window inside a frame was refused"
	python3 scripts/power/idle_ratio.py --bench $(ACTIVITY_BENCH) --top-netlist $(POWER_TOP_NETLIST) \
	    --lane-netlist $(POWER_LANE_NETLIST) --spef $(POWER_SPEF) --work $(POWER_WORK)/idle \
	    --threads $(POWER_THREADS) > $(POWER_WORK)/idle/ratio.log 2>&1; \
	    status=$$?; cat $(POWER_WORK)/idle/ratio.log; exit $$status
