#!/usr/bin/env bash
# bench_bad_case.sh SRC OUT TEST PATTERN: builds the bench from a mutated copy of the sources in SRC, runs
# +test=TEST and passes only when the run fails with a first ERROR line that matches PATTERN.
set -uo pipefail
cd "$(dirname "$0")/.."

src="$1"
out="$2"
test_name="$3"
pattern="$4"
jobs="${BENCH_CASE_JOBS:-4}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$cell_models" "$src/design.json"; do
  if [ ! -f "$file" ]; then
    echo "bad case: missing $file"
    exit 1
  fi
done

# SOURCES
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$src")

# BUILD
# The options of the sign-off bench, as in bench_carry.sh.
rm -rf "$out"
mkdir -p "$out"
build_start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" \
  --top-module flow_stitcher_tb -o bench -I"$src/tb" -I"$src/tb/macros" -I"$src/rtl" -v "$cell_models" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bad case: the bench did not build"; exit 1; }
echo "bad case: built in $(( $(date +%s) - build_start )) s"

# RUN
run_start=$(date +%s)
status=0
"$out/obj/bench" +verilator+seed+1 +test="$test_name" +period_ns="$period" > "$out/run.log" 2>&1 || status=$?
grep -E '^(CASE|ERROR|BENCH)|Assertion failed' "$out/run.log" | head -20 || true
echo "bad case: simulated in $(( $(date +%s) - run_start )) s, log $out/run.log"

# A crash or a run without its verdict is no answer, and neither is a failure for another reason.
last=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run.log" | tail -1 || true)
if [ "$last" != "BENCH FAIL" ]; then
  echo "bad case: NOT SEEN (the run ended with '${last:-no verdict}', exit $status)"
  exit 1
fi
if ! grep -E '^ERROR ' "$out/run.log" | head -1 | grep -qE "$pattern"; then
  echo "bad case: NOT SEEN (the first error does not match '$pattern')"
  exit 1
fi
echo "bad case: SEEN, +test=$test_name failed as required"
