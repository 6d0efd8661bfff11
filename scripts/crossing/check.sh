#!/bin/bash
# Register port crossing with a wire delay on every crossing bit (tests/crossing/crossing_tb.sv):
# a reset stepped through each transfer leaves the host access whole or absent and cfg_rdata zero or whole,
# and the bench fails with the reset put back on either side's held registers (tests/faults/crossing_*.sed).
set -u
name=check-crossing
work=build/crossing
mkdir -p "$work"

fail() {
  echo "$name FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# CROSSING_RTL stands in for the port and bridge sources, to run a changed copy of them.
rtl=${CROSSING_RTL:-rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cfg_port.sv rtl/cfg_bridge.sv}
for file in $rtl tests/crossing/crossing_tb.sv; do
  [ -f "$file" ] || fail "missing source $file"
done

iverilog -g2012 -s crossing_tb -o "$work/crossing_tb.vvp" tests/crossing/crossing_tb.sv $rtl > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }

# run VVP LOG PLUSARGS: prints the log's tail and sets verdict to the last line (PASS, or FAIL...).
run() {
  timeout 300 vvp -n "$1" $3 > "$2" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "time-out after 300 s ($2)"
  verdict=$(grep -v '\$finish called' "$2" | grep -v '^$' | tail -n 1)
}

index=0
for plusargs in "" "+reversed"; do
  run "$work/crossing_tb.vvp" "$work/run$index.log" "$plusargs"
  grep -v "\$finish called" "$work/run$index.log" | tail -n 22
  [ "$verdict" = "BENCH PASS" ] || fail "run $index ${plusargs:-} ($work/run$index.log)"
  index=$((index + 1))
done

# FAULTS
# With the reset put back on either side's held registers the bench must fail (tests/faults).
if [ -z "${CROSSING_RTL:-}" ]; then
  for fault in port bridge; do
    module=cfg_$fault
    mkdir -p "$work/fault_$fault"
    sed -f tests/faults/crossing_${fault}_reset.sed rtl/$module.sv > "$work/fault_$fault/$module.sv"
    cmp -s rtl/$module.sv "$work/fault_$fault/$module.sv" && fail "tests/faults/crossing_${fault}_reset.sed changed nothing in rtl/$module.sv"
    faulty=$(echo "$rtl" | sed "s#rtl/$module.sv#$work/fault_$fault/$module.sv#")
    iverilog -g2012 -s crossing_tb -o "$work/fault_$fault/crossing_tb.vvp" tests/crossing/crossing_tb.sv $faulty \
      > "$work/fault_$fault/compile.log" 2>&1 || fail "fault $fault: compile error (see $work/fault_$fault/compile.log)"
    run "$work/fault_$fault/crossing_tb.vvp" "$work/fault_$fault/run.log" ""
    case "$verdict" in
      "BENCH FAIL"*) echo "fault $fault (reset on the held registers put back): $verdict, as it must" ;;
      *) fail "fault $fault: the bench did not fail with the reset put back ($work/fault_$fault/run.log)" ;;
    esac
  done
fi
echo "$name PASS"
