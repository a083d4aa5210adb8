#!/usr/bin/env bash
# fill_probe.sh SRC OUT RUNS [PATCH]: runs bench RUNS on a copy of SRC with the fill probe bound into the
# merge, and prints the largest write-buffer and record-queue fill of each run. Runs are separated by
# commas, and each may hold further plusargs after the test name, as the design file's runs do.
set -euo pipefail
cd "$(dirname "$0")/.."

src="$1"
out="$2"
runs_list="$3"
mutation="${4:-none}"
probe="$PWD/tests/cases/fill_probe.sv"
jobs="${PROBE_JOBS:-2}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$cell_models" "$src/design.json" "$probe"; do
  if [ ! -f "$file" ]; then
    echo "fill probe: missing $file"
    exit 1
  fi
done

# COPY
rm -rf "$out"
mkdir -p "$out"
cp -r "$src" "$out/src"
if [ "$mutation" != "none" ]; then
  patch -p1 --no-backup-if-mismatch -d "$out/src" < "$mutation" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "fill probe: the patch does not apply"; exit 1; }
fi

# BUILD
# The RTL assertions stay in, so that an overfilled queue or buffer stops the run.
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f.split("/src/", 1)[-1] for f in design["files"] + design["bench"]["files"]))' "$out/src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$out/src")
build_start=$(date +%s)
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" \
  --top-module flow_stitcher_tb -o bench -I"$out/src/tb" -I"$out/src/tb/macros" -I"$out/src/rtl" -v "$cell_models" \
  $files "$probe" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "fill probe: the bench did not build"; exit 1; }
echo "fill probe: built in $(( $(date +%s) - build_start )) s"

# RUN
failed=0
IFS=',' read -ra runs <<< "$runs_list"
printf '%-18s %8s %6s %16s %12s %7s %17s\n' run cycles queue in_flight+queue queue_at_16 buffer in_flight+buffer
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' +=' '___')
  log="$out/$name.log"
  status=0
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 +test=$run +period_ns="$period" > "$log" 2>&1 || status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  line=$(grep -E '^FILL PROBE ' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$line" ]; then
    failed=$((failed + 1))
    echo "fill probe: run $run failed (exit $status, ${last:-no verdict}, ${line:-no probe line})"
    grep -E '^ERROR|Assertion failed|%Error' "$log" | head -5 || true
    continue
  fi
  read -r -a field <<< "$line"
  printf '%-18s %8s %6s %16s %12s %7s %17s\n' "$name" "${field[3]}" "${field[5]}" "${field[7]}" "${field[9]}" \
    "${field[11]}" "${field[13]}"
done

if [ "$failed" -ne 0 ]; then
  echo "fill probe: FAIL, $failed of ${#runs[@]} runs failed, logs in $out"
  exit 1
fi
echo "fill probe: PASS, ${#runs[@]} runs, logs in $out"
