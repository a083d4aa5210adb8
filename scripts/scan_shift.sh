#!/usr/bin/env bash
# Scan shift through every chain of a layout netlist: scan_shift.sh [NETLIST [OUT_DIR]]
set -uo pipefail
project="$(cd "$(dirname "$0")/.." && pwd)"
netlist="${1:-$project/build/flow/final/flow_stitcher.v}"
out="${2:-$project/build/gate_checks/scan_shift}"
engine="${SCAN_SIMULATOR:-simulator}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
threads="${GATE_THREADS:-3}"
start=$(date +%s)

fail() {
  echo "scan shift FAIL: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
netlist="$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
mkdir -p "$out" || fail "cannot make $out"
out="$(cd "$out" && pwd)"
rm -rf "$out/obj" "$out"/*.log "$out/netlist.v" "$out/chains.json" "$out/scan_chains.svh"

# CHAINS
python3 "$project/scripts/scan_trace.py" "$netlist" --flow-home "$flow_home" \
  --json "$out/chains.json" --include "$out/scan_chains.svh" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ "$trace_status" -eq 0 ] || fail "the chains of $netlist do not trace (log $out/trace.log)"

# SIMULATION
macros=("$project/tb/macros/fakeram_256x128.sv" "$project/tb/macros/fakeram_256x64.sv")
case "$engine" in
  simulator)
    # The kit's Verilog models cover RVT alone, so the copy names every cell by its RVT twin.
    : "${SIMULATE_GATE:?SIMULATE_GATE is not set; it is defined with the simulator in tools/}"
    cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
    [ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
    python3 "$project/scripts/gate_netlist.py" "$netlist" "$out/netlist.v" --rename-vt \
      --models "${cells[@]}" "${macros[@]}" > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; fail "no simulation copy"; }
    (cd "$out" && "$SIMULATE_GATE" scan_shift_tb -I "$out" "$project/tests/gate/scan_shift_tb.sv" \
      "$out/netlist.v" "${cells[@]}" "${macros[@]}") > "$out/simulate.log" 2>&1
    sim_status=$?
    ;;
  verilator)
    # The kit's Verilog flops race in Verilator, so its cells are built from the Liberty views instead.
    libraries="$flow_home/platforms/asap7/lib/NLDM"
    reads=""
    for group in SEQ_RVT_TT_nldm_220123.lib INVBUF_RVT_TT_nldm_220122.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz \
      AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz; do
      [ -f "$libraries/asap7sc7p5t_$group" ] || fail "missing $libraries/asap7sc7p5t_$group"
      reads="$reads read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group;"
    done
    yosys -q -p "$reads write_verilog -noattr $out/liberty_cells.v" > "$out/cells.log" 2>&1 || fail "no cell models from Liberty"
    cells=("$out/liberty_cells.v" "$project/tests/gate/clock_gate_cells.v")
    python3 "$project/scripts/gate_netlist.py" "$netlist" "$out/netlist.v" --rename-vt \
      --models "${cells[@]}" "${macros[@]}" > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; fail "no simulation copy"; }
    verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --top-module scan_shift_tb \
      -I"$out" --Mdir "$out/obj" -o scan_shift "$project/tests/gate/scan_shift_tb.sv" "$out/netlist.v" \
      "${cells[@]}" "${macros[@]}" > "$out/verilate.log" 2>&1 || { tail -5 "$out/verilate.log"; fail "Verilator build failed"; }
    "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 > "$out/simulate.log" 2>&1
    sim_status=$?
    ;;
  *)
    fail "SCAN_SIMULATOR is '$engine', not simulator or verilator"
    ;;
esac

# RESULTS
chains=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["chains"]))' "$out/chains.json")
flops=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["scan_flops"])' "$out/chains.json")
tied=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["tied_clock"])' "$out/chains.json")
awk '/^shift chain / {
  verdict = ($12 == "PASS") ? "PASS" : "FAIL"
  line = sprintf("chain %2d  %-9s  length %4d  parity %d  %s", $3, $5, $7, $9, verdict)
  if (verdict == "FAIL") { detail = $0; sub(/^.* FAIL: /, "", detail); line = line "  (" detail ")" }
  print line
}' "$out/simulate.log"
passed=$(grep -c '^shift chain .* PASS$' "$out/simulate.log")
reported=$(grep -c '^shift chain ' "$out/simulate.log")
seconds=$(( $(date +%s) - start ))
summary="$passed of $chains chains pass, $flops scan flops, $tied with a tied clock left out, $engine, $seconds s, log $out/simulate.log"
if [ "$sim_status" -ne 0 ] || [ "$reported" -ne "$chains" ] || [ "$passed" -ne "$chains" ] \
  || ! grep -q '^shift done: ' "$out/simulate.log"; then
  [ "$sim_status" -eq 0 ] || tail -5 "$out/simulate.log"
  fail "$summary"
fi
echo "scan shift PASS: $summary"
