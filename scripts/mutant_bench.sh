#!/usr/bin/env bash
# mutant_bench.sh SRC OUT PATCH|none TESTS EXPECT: runs bench tests on a copy of SRC, mutated by PATCH.
set -euo pipefail
cd "$(dirname "$0")/.."

src="$1"
out="$2"
mutation="$3"
test="$4"
expect="$5"
jobs="${MUTANT_JOBS:-2}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$cell_models" "$src/design.json"; do
  if [ ! -f "$file" ]; then
    echo "mutant bench: missing $file"
    exit 1
  fi
done

# COPY
# The RTL assertions are left out of the copy. Some of them see these mutants at once, but the
# draws' mutants survive them, so only the bench's own checks may count here.
rm -rf "$out"
mkdir -p "$out"
cp -r "$src" "$out/src"
if [ "$mutation" != "none" ]; then
  patch -p1 --no-backup-if-mismatch -d "$out/src" < "$mutation" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "mutant bench: the mutation does not apply"; exit 1; }
  if grep -qiE 'fuzz|offset' "$out/patch.log"; then
    cat "$out/patch.log"
    echo "mutant bench: the mutation applied only with fuzz or offset"
    exit 1
  fi
fi
sed -i '/assert property/d' "$out"/src/rtl/*.sv

# BUILD
files=$(python3 -c 'import json, sys; design = json.load(open("design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$out/src")
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
build_start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" \
  --top-module flow_stitcher_tb -o bench -I"$out/src/tb" -I"$out/src/tb/macros" -I"$out/src/rtl" -v "$cell_models" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "mutant bench: the bench did not build"; exit 1; }
echo "mutant bench: built in $(( $(date +%s) - build_start )) s"

# RUN
# Each run of TEST (runs separated by commas) may hold further plusargs after the test name, as the
# design file's runs do. A copy without a mutation must pass every run.
run_start=$(date +%s)
failed=0
caught=0
IFS=',' read -ra runs <<< "$test"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' +=' '___')
  status=0
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 +test=$run +period_ns="$period" > "$out/$name.log" 2>&1 || status=$?
  grep -E '^(CASE|ERROR|BENCH)|Assertion failed' "$out/$name.log" | head -20 || true
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$out/$name.log" | tail -1 || true)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' "$out/$name.log"; then
    failed=$((failed + 1))
    if [ "$last" = "BENCH FAIL" ] && grep -qE "^ERROR .*$expect" "$out/$name.log"; then
      caught=$((caught + 1))
    fi
  fi
done
echo "mutant bench: simulated in $(( $(date +%s) - run_start )) s, logs in $out"

if [ "$mutation" = "none" ]; then
  if [ "$failed" -ne 0 ]; then
    echo "mutant bench: FAIL, $failed of ${#runs[@]} runs failed on the copy without a mutation"
    exit 1
  fi
  echo "mutant bench: PASS, ${#runs[@]} runs"
  exit 0
fi

# A mutant passes this script only when a run fails on it with the expected message.
if [ "$caught" -eq 0 ]; then
  echo "mutant bench: FAIL, no run failed on the mutant with the expected message: $expect"
  exit 1
fi
echo "mutant bench: PASS, the mutant is caught"
