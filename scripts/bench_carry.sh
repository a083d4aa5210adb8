#!/usr/bin/env bash
# bench_carry.sh SRC OUT [TEST]: builds the bench from the copy of the sources in SRC and runs +test=TEST
# (carry by default), which must pass.
set -euo pipefail
cd "$(dirname "$0")/.."

src="$1"
out="$2"
test="${3:-carry}"
jobs="${BENCH_CASE_JOBS:-4}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$cell_models" "$src/design.json"; do
  if [ ! -f "$file" ]; then
    echo "carry run: missing $file"
    exit 1
  fi
done

# SOURCES
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$src")

# BUILD
# The options of the sign-off bench. The kit's cell models give the clock gate cell.
rm -rf "$out"
mkdir -p "$out"
build_start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" \
  --top-module flow_stitcher_tb -o bench -I"$src/tb" -I"$src/tb/macros" -I"$src/rtl" -v "$cell_models" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "carry run: the bench did not build"; exit 1; }
echo "carry run: built in $(( $(date +%s) - build_start )) s"

# RUN
run_start=$(date +%s)
status=0
"$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > "$out/run.log" 2>&1 || status=$?
grep -E "^(CASE|ERROR|counters|counter reads|test $test|BENCH)" "$out/run.log" || true
echo "carry run: simulated in $(( $(date +%s) - run_start )) s, log $out/run.log"

last=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$out/run.log"; then
  echo "carry run: FAIL"
  exit 1
fi
echo "carry run: PASS"
