#!/usr/bin/env bash
# usage: activity_build.sh WORK TOP_NETLIST LANE_NETLIST THREADS
set -euo pipefail

work=$1
top_netlist=$2
lane_netlist=$3
threads=$4
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_core=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

for file in "$top_netlist" "$lane_netlist" "$sram_core" "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
    test -f "$file" || { echo "ACTIVITY FAIL: missing $file"; exit 1; }
done
mkdir -p "$work"

# NETLISTS
python3 scripts/power/rename_divider.py "$top_netlist" "$work/top.v"
python3 scripts/power/rename_divider.py "$lane_netlist" "$work/lane.v"

# CELL MODELS
# Functions and flip-flops come from the Liberty. The clock gate has no function there and gets its own model.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
             delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# BUILD
# Zero-delay gate-level run, so glitches are not counted. Verilator leaves nets named with a leading
# underscore (most of the synthesized top's) out of its trace. Its option to keep them, and renaming
# them, both end in an internal error on the testbench, so their activity is propagated by OpenSTA.
verilator --binary --timing --trace-saif --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -O1 --threads 1 -j "$threads" \
    --Mdir "$work/obj" --top-module power_bench -o power_bench \
    "$work/cells.v" scripts/power/icg_model.sv \
    "$platform/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$platform/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_core" "$work/lane.v" "$work/top.v" tb/accordion_cal_tb.sv scripts/power/power_bench.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "ACTIVITY FAIL: build"; exit 1; }
echo "activity bench built in $work/obj"
