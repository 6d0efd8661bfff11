#!/bin/bash
# Register port crossing with a wire delay on every crossing bit (tests/crossing/crossing_tb.sv):
# a reset stepped through each transfer leaves the host access whole or absent and cfg_rdata whole, and the
# bench fails with the reset put back on either side's held registers (tests/faults/crossing_*_reset.sed).
# A second run takes the port as a netlist (synthesized here with yosys to generic gates) in which every
# register takes its input through a delay of its own, 20 to 180 ps (tests/crossing/delay_cells.v), and
# steps the fall of rst_adc_n in 10 ps across each of the first eight clk_cfg edges of a read and of a write
# (+stepped): cfg_ack must be high for one cycle per transfer, cfg_rdata whole and each write whole. It must
# fail with the port's copy of ready cleared asynchronously again (tests/faults/crossing_ready_async.sed).
set -u
name=check-crossing
work=build/crossing
mkdir -p "$work"

fail() {
  echo "$name FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout yosys awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# CROSSING_RTL stands in for the port and bridge sources, to run a changed copy of them.
rtl=${CROSSING_RTL:-rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cfg_port.sv rtl/cfg_bridge.sv}
for file in $rtl tests/crossing/crossing_tb.sv tests/crossing/delay_cells.v; do
  [ -f "$file" ] || fail "missing source $file"
done
port_rtl=$(echo "$rtl" | tr ' ' '\n' | grep 'cfg_port\.sv$')
[ -n "$port_rtl" ] || fail "no cfg_port.sv among the sources ($rtl)"

iverilog -g2012 -s crossing_tb -o "$work/crossing_tb.vvp" tests/crossing/crossing_tb.sv $rtl > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }

# run VVP LOG PLUSARGS: sets verdict to the log's last line (BENCH PASS, or BENCH FAIL...).
run() {
  timeout 300 vvp -n "$1" $3 > "$2" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "time-out after 300 s ($2)"
  verdict=$(grep -v '\$finish called' "$2" | grep -v '^$' | tail -n 1)
}

# netlist PORT_SV DIR: synthesizes PORT_SV to generic gates, gives each register its own input delay and
# compiles the bench with that netlist in place of the port's RTL into DIR/crossing_tb.vvp.
netlist() {
  local port=$1 dir=$2
  mkdir -p "$dir"
  {
    echo "read_slang rtl/sync_2ff.sv $port --top cfg_port"
    echo "synth -top cfg_port -flatten"
    echo 'dfflegalize -cell $_DFF_PN0_ 01 -cell $_DFF_P_ 01'
    echo "opt_clean"
    echo 'chtype -map $_DFF_PN0_ crossing_dff_r -map $_DFF_P_ crossing_dff'
    echo "write_verilog -noattr $dir/cfg_port_netlist.v"
  } > "$dir/synth.ys"
  yosys -q -s "$dir/synth.ys" > "$dir/synth.log" 2>&1 || { tail -20 "$dir/synth.log"; fail "yosys on $port (see $dir/synth.log)"; }
  # Every register must be one of the two delayed models.
  grep -q '\\\$_[A-Z]*\(DFF\|DLATCH\)' "$dir/cfg_port_netlist.v" \
    && fail "the netlist of $port holds a register type that tests/crossing/delay_cells.v does not model"
  awk '/^  crossing_dff(_r)? _/ { n++; sub(/crossing_dff(_r)? /, "&#(.DELAY_PS(" 20 + (n * 37) % 161 ")) ") } { print }
       END { if (n < 100) exit 1 }' "$dir/cfg_port_netlist.v" > "$dir/cfg_port_delayed.v" \
    || fail "fewer than 100 registers in the netlist of $port"
  iverilog -g2012 -s crossing_tb -o "$dir/crossing_tb.vvp" tests/crossing/crossing_tb.sv tests/crossing/delay_cells.v \
    "$dir/cfg_port_delayed.v" $(echo "$rtl" | tr ' ' '\n' | grep -v 'cfg_port\.sv$') > "$dir/compile.log" 2>&1 \
    || { head -20 "$dir/compile.log"; fail "compile error (see $dir/compile.log)"; }
}

index=0
for plusargs in "" "+reversed"; do
  run "$work/crossing_tb.vvp" "$work/run$index.log" "$plusargs"
  grep -v "\$finish called" "$work/run$index.log" | tail -n 22
  [ "$verdict" = "BENCH PASS" ] || fail "run $index ${plusargs:-} ($work/run$index.log)"
  index=$((index + 1))
done

netlist "$port_rtl" "$work/netlist"
run "$work/netlist/crossing_tb.vvp" "$work/netlist/run.log" "+stepped"
grep -v "\$finish called" "$work/netlist/run.log" | tail -n 22
[ "$verdict" = "BENCH PASS" ] || fail "netlist run with +stepped ($work/netlist/run.log)"

# FAULTS
# With the reset put back on either side's held registers the bench must fail, and with the port's copy of
# ready cleared asynchronously again the netlist run must fail (tests/faults).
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
  mkdir -p "$work/fault_ready"
  sed -f tests/faults/crossing_ready_async.sed rtl/cfg_port.sv > "$work/fault_ready/cfg_port.sv"
  cmp -s rtl/cfg_port.sv "$work/fault_ready/cfg_port.sv" && fail "tests/faults/crossing_ready_async.sed changed nothing in rtl/cfg_port.sv"
  netlist "$work/fault_ready/cfg_port.sv" "$work/fault_ready"
  run "$work/fault_ready/crossing_tb.vvp" "$work/fault_ready/run.log" "+stepped"
  case "$verdict" in
    "BENCH FAIL"*) echo "fault ready (copy of ready cleared asynchronously): $verdict, as it must" ;;
    *) fail "fault ready: the netlist run did not fail with the copy of ready cleared asynchronously ($work/fault_ready/run.log)" ;;
  esac
fi
echo "$name PASS"
