#!/bin/bash
set -u

name=${1:-}
odb=${2:-}
work=${3:-build/checks_work/scan/$name}
if [ -z "$name" ] || [ -z "$odb" ]; then
  echo "usage: $0 NAME DATABASE [WORK]"
  echo "check-scan FAIL: no database given"
  exit 2
fi

fail() {
  echo "$name FAIL: $1"
  exit 1
}

# TOOLS AND MODELS
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$odb" ] || fail "no database $odb"
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing model $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "$name: database $odb"

# CHAINS
# The trace writes the netlist, the chain table and the testbench; its misses are counted at the end.
openroad -python -exit scripts/scan/chains.py "$odb" "$work" > "$work/structure.log" 2>&1
structure=$?
grep -E "^(ok|MISS|watch|database|structure)|^ *(chain|[0-9]+) " "$work/structure.log"
grep -q "^structure:" "$work/structure.log" || fail "the chain trace did not finish (see $work/structure.log)"
[ -s "$work/chains.txt" ] || fail "no chain was traced to its scan_out"

# A clock tree ahead of a flop's clock pin costs delta cycles, so a zero-delay Q can overtake the next
# flop's edge. The kit's cells are compiled from a copy with 0.1 ns on every flop and latch output.
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_IQ/\1buf #0.1 (\2, int_fwire_IQ/' $cells/sg13g2_stdcell.v > "$work/sg13g2_stdcell_q_delay.v"
[ "$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")" -gt 0 ] || fail "no flop output found to delay in the cell models"
models="$work/sg13g2_stdcell_q_delay.v $cells/sg13g2_udp.v"
while read -r kind macro; do
  case $kind in
    sram) models="$models $srams/$macro.v" ;;
    stub) models="$models $work/${macro}_stub.v"; echo "$name: $macro is a hardened block, simulated as an empty cell; its chains are checked on its own database" ;;
  esac
done < "$work/macros.txt"
grep -q "^sram" "$work/macros.txt" && models="$models $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# BUILD
iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$work/scan_tb.vvp" "$work/scan_tb.sv" scripts/scan/chain_shift.sv \
  "$work/netlist.v" $models > "$work/compile.log" 2>&1 || { head -20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }

# SHIFT
began=$(date +%s)
timeout 600 vvp -n "$work/scan_tb.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 600 s ($work/run.log)"
grep -E "^(CHAIN|WATCH)" "$work/run.log"
echo "$name: shift simulated in $(( $(date +%s) - began )) s"
grep -q "^BENCH END" "$work/run.log" || fail "the bench did not finish (see $work/run.log)"

# VERDICT
missed=0
while read -r index length bits; do
  line=$(grep "^CHAIN $index length " "$work/run.log")
  if [ -z "$line" ]; then
    echo "MISS chain $index: no result"
    missed=$((missed + 1))
    continue
  fi
  read -r _ _ _ shifted _ compared _ mismatches _ first <<< "$line"
  if [ "$shifted" -ne "$length" ] || [ "$compared" -ne "$bits" ] || [ "$mismatches" -ne 0 ]; then
    echo "MISS chain $index: $mismatches of $compared bits wrong after $length edges, first at bit $first"
    missed=$((missed + 1))
  fi
done < "$work/chains.txt"
while read -r _ label flop _ toggles _; do
  [ "$toggles" -gt 0 ] || { echo "MISS $label flop $flop never toggled"; missed=$((missed + 1)); }
done < <(grep "^WATCH" "$work/run.log")

if [ $structure -ne 0 ] || [ $missed -ne 0 ]; then
  fail "$(grep -c '^MISS' "$work/structure.log") misses in the chain trace ($work/structure.log), $missed in the shift"
fi
echo "$name PASS: $(wc -l < "$work/chains.txt") chains shifted"
