#!/bin/bash
# The project's check of one mutant of the top's draw: u_input.load in lane_input without its reset
# changes no port, and the sign-off command sets that mutant aside by rule. With that reset removed, the
# four-state reset simulation must fail on the unknown load registers during the reset.
set -u
name=check-mutant-load
work=build/sim4/mutant_load
mkdir -p "$work"
sed '/^      load <= 1.b0;$/d' rtl/lane_input.sv > "$work/lane_input.sv"
cmp -s rtl/lane_input.sv "$work/lane_input.sv" && { echo "$name FAIL: the reset of load was not found in rtl/lane_input.sv"; exit 1; }
rtl=$(sed -e 's/#.*//' rtl/files.f | sed "s#rtl/lane_input.sv#$work/lane_input.sv#")
FOURSTATE_RTL="$rtl" scripts/fourstate/check.sh reset > "$work/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "unknown: reset_x_tb.dut.u_lane[0-3].u_input.load = x" build/sim4/reset/run0.log; then
  echo "the four-state reset simulation fails with load's reset removed (unknown u_input.load), as it must"
  echo "$name PASS"
  exit 0
fi
tail -n 5 "$work/check.log"
echo "$name FAIL: the four-state reset simulation did not see load unknown with its reset removed"
exit 1
