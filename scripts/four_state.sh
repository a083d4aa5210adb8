#!/usr/bin/env bash
# Four-state power-on reset of a layout netlist: four_state.sh [NETLIST [OUT_DIR]]
set -uo pipefail
project="$(cd "$(dirname "$0")/.." && pwd)"
netlist="${1:-$project/build/flow/final/flow_stitcher.v}"
out="${2:-$project/build/gate_checks/four_state}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
start=$(date +%s)
sequence="${FOUR_STATE_SEQUENCE:-0}"

fail() {
  echo "four state FAIL: $1"
  exit 1
}

: "${SIMULATE_GATE:?SIMULATE_GATE is not set; it is defined with the simulator in tools/}"
[ -s "$netlist" ] || fail "no netlist at $netlist"
netlist="$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"

# From release 1.3 the record sequence bit is a fifth control output.
case "$sequence" in
  0) outputs=4; options=() ;;
  1) outputs=5; options=(+sequence_bit) ;;
  *) fail "FOUR_STATE_SEQUENCE is '$sequence', not 0 or 1" ;;
esac
mkdir -p "$out" || fail "cannot make $out"
out="$(cd "$out" && pwd)"
rm -f "$out"/*.log "$out/netlist.v"

# SIMULATION COPY
# The kit's Verilog models cover RVT alone, so the copy names every cell by its RVT twin.
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
macros=("$project/tb/macros/fakeram_256x128.sv" "$project/tb/macros/fakeram_256x64.sv")
python3 "$project/scripts/gate_netlist.py" "$netlist" "$out/netlist.v" --rename-vt \
  --models "${cells[@]}" "${macros[@]}" > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; fail "no simulation copy"; }

# SIMULATION
(cd "$out" && "$SIMULATE_GATE" four_state_tb "${options[@]}" "$project/tests/gate/four_state_tb.sv" "$out/netlist.v" \
  "${cells[@]}" "${macros[@]}") > "$out/simulate.log" 2>&1
sim_status=$?

# RESULTS
awk '/^control / {
  verdict = ($11 == "PASS") ? "PASS" : "FAIL"
  line = sprintf("%-15s in reset %-11s after reset %-11s %s", $2, $7, $10, verdict)
  if (verdict == "FAIL") { detail = $0; sub(/^.* FAIL: /, "", detail); line = line " (" detail ")" }
  print line
}
/^data / { printf "%-15s %s of %s bits unknown (data, not checked)\n", $2, $7, $4 }' "$out/simulate.log"
checked=$(grep -c '^control ' "$out/simulate.log")
passed=$(grep -c '^control .* PASS$' "$out/simulate.log")
seconds=$(( $(date +%s) - start ))
summary="$passed of $outputs control outputs known after reset, $seconds s, log $out/simulate.log"
if [ "$sim_status" -ne 0 ] || [ "$checked" -ne "$outputs" ] || [ "$passed" -ne "$outputs" ] \
  || ! grep -q '^four state done: ' "$out/simulate.log"; then
  [ "$sim_status" -eq 0 ] || tail -5 "$out/simulate.log"
  fail "$summary"
fi
echo "four state PASS: $summary"
