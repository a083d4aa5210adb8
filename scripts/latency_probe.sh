#!/usr/bin/env bash
# latency_probe.sh OUT RUNS EXPECT [PATCH [DEFINE]]: runs bench RUNS with the latency probe bound into a
# copy of the design, patched if PATCH is given. Runs are separated by commas and may hold further
# plusargs after the test name. EXPECT is pass (every run and the probe pass), latency (every run passes
# and a record exceeds the limit) or lane (every run passes and the fewest lane-to-merge cycles differ
# from the bench's constant). The exit status is 0 when the outcome is the expected one.
set -euo pipefail
cd "$(dirname "$0")/.."

out="$(realpath -m "$1")"
runs_list="$2"
expect="$3"
mutation="${4:-none}"
define="${5:-}"
probe="$PWD/tests/latency/latency_probe.sv"
limit="${LATENCY_LIMIT:?LATENCY_LIMIT is not set; it comes from the make include}"
least_records="${LATENCY_LEAST_RECORDS:-1000}"
: "${SIMULATE:?SIMULATE is not set; it is defined with the simulator in tools/}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
case "$expect" in
  pass|latency|lane) ;;
  *) echo "latency probe: unknown expectation $expect"; exit 1 ;;
esac
for file in "$cell_models" "$probe" design.json; do
  if [ ! -f "$file" ]; then
    echo "latency probe: missing $file"
    exit 1
  fi
done

# COPY
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl tb design.json "$out/src"
if [ "$mutation" != "none" ]; then
  patch -p1 --no-backup-if-mismatch -d "$out/src" < "$mutation" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "latency probe: the patch does not apply"; exit 1; }
fi
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$out/src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$out/src")

# RUNS
failed_runs=0
faults=()
counted_total=0
least_overall=-1
constant=""
IFS=',' read -ra runs <<< "$runs_list"
printf '%-14s %-10s %9s %12s %15s %14s %-5s\n' run bench counted merge_to_pins lane_to_merge constant probe
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' +=' '___')
  log="$out/$name.log"
  status=0
  # shellcheck disable=SC2086
  (cd "$out" && $SIMULATE flow_stitcher_tb -I"$out/src/tb" ${define:+"-D$define"} $files "$probe" "$cell_models" \
    +test=$run +period_ns="$period" +latency_limit="$limit") > "$log" 2>&1 || status=$?
  bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f2 || true)
  summary=$(grep -E '^LATENCY PROBE cycles ' "$log" | tail -1 || true)
  lane=$(grep -E '^LATENCY PROBE lane_to_merge ' "$log" | tail -1 || true)
  verdict=$(grep -E '^LATENCY PROBE (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f3 || true)
  if [ "$status" -ne 0 ] || [ "$bench" != "PASS" ] || [ -z "$summary" ] || [ -z "$lane" ] || [ -z "$verdict" ]; then
    failed_runs=$((failed_runs + 1))
    echo "latency probe: run $run failed (exit $status, bench ${bench:-no verdict}, probe ${verdict:-no verdict})"
    grep -E '^ERROR|^LATENCY PROBE:|Assertion|%Error|error:' "$log" | head -5 || true
    continue
  fi
  read -r -a field <<< "$summary"
  counted="${field[7]}"
  most="${field[9]}"
  read -r -a field <<< "$lane"
  least="${field[3]}"
  constant="${field[11]}"
  printf '%-14s %-10s %9s %12s %15s %14s %-5s\n' "$name" "$bench" "$counted" "$most" "$least" "$constant" "$verdict"
  grep -E '^LATENCY PROBE FAULT' "$log" || true
  for kind in $(grep -E '^LATENCY PROBE FAULT ' "$log" | cut -d' ' -f4 | tr -d ':'); do
    faults+=("$kind")
  done
  if [ "$verdict" = "FAIL" ] && ! grep -qE '^LATENCY PROBE FAULT ' "$log"; then
    faults+=("unexplained")
  fi
  counted_total=$((counted_total + counted))
  if [ "$least_overall" -lt 0 ] || [ "$least" -lt "$least_overall" ]; then
    least_overall="$least"
  fi
done

# VERDICT
if [ "$failed_runs" -ne 0 ]; then
  echo "latency probe: FAIL, $failed_runs of ${#runs[@]} runs failed, logs in $out"
  exit 1
fi
# A run may lack a descriptor that goes straight through the lane, so the bench's constant must be
# met exactly over all runs together.
if [ "$least_overall" != "$constant" ]; then
  faults+=("lane")
fi
if [ "$counted_total" -lt "$least_records" ]; then
  echo "latency probe: only $counted_total records without backpressure, at least $least_records are needed"
  faults+=("records")
fi
echo "latency probe: $counted_total records without backpressure, fewest lane-to-merge cycles $least_overall against the bench's $constant, limit $limit"
outcome=$(printf '%s\n' "${faults[@]}" | sort -u | tr '\n' ' ' | sed 's/ $//')
outcome="${outcome:-pass}"
case "$expect:$outcome" in
  pass:pass)
    echo "latency probe: PASS, logs in $out" ;;
  latency:limit)
    echo "latency probe: PASS, the patched design exceeds the limit as expected, logs in $out" ;;
  lane:lane)
    echo "latency probe: PASS, the patched design moves the lane-to-merge time off the bench's constant as expected, logs in $out" ;;
  *)
    echo "latency probe: FAIL, expected $expect, found ${outcome}, logs in $out"
    exit 1 ;;
esac
