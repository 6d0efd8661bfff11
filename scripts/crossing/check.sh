#!/bin/bash
# Register port crossing with a wire delay on every crossing bit (tests/crossing/crossing_tb.sv):
# a reset stepped through each transfer leaves the host access whole or absent and cfg_rdata zero or whole.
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

index=0
for plusargs in "" "+reversed"; do
  log="$work/run$index.log"
  timeout 300 vvp -n "$work/crossing_tb.vvp" $plusargs > "$log" 2>&1
  status=$?
  grep -v "\$finish called" "$log" | tail -n 22
  [ $status -eq 124 ] && fail "time-out after 300 s in run $index ($log)"
  [ "$(grep -v '\$finish called' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] || fail "run $index ${plusargs:-} ($log)"
  index=$((index + 1))
done
echo "$name PASS"
