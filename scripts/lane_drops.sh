#!/usr/bin/env bash
# lane_drops.sh OUT TEST [PATCH PATTERN [PATTERN]]: runs +test=TEST of the bench on a copy of the design,
# patched if PATCH is given. Without a patch the run must end in BENCH PASS with every case passing.
# With one it must end in BENCH FAIL, its first error must match the first PATTERN and some error the
# second. The exit status is 0 when the outcome is the expected one.
set -euo pipefail
cd "$(dirname "$0")/.."

out="$(realpath -m "$1")"
test_name="$2"
mutation="${3:-none}"
first_pattern="${4:-}"
later_pattern="${5:-}"
: "${SIMULATE:?SIMULATE is not set; it is defined with the simulator in tools/}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_models" ]; then
  echo "lane drops: missing $cell_models"
  exit 1
fi
if [ "$mutation" != "none" ] && [ -z "$first_pattern" ]; then
  echo "lane drops: a patched run needs the pattern of its first error"
  exit 1
fi

# COPY
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl tb design.json "$out/src"
if [ "$mutation" != "none" ]; then
  patch -p1 --no-backup-if-mismatch -d "$out/src" < "$mutation" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "lane drops: the patch does not apply"; exit 1; }
fi
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$out/src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$out/src")

# RUN
log="$out/$test_name.log"
status=0
start=$(date +%s)
# shellcheck disable=SC2086
(cd "$out" && $SIMULATE flow_stitcher_tb -I"$out/src/tb" $files "$cell_models" +test="$test_name" +period_ns="$period") \
  > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f2 || true)
grep -E '^(tc_|CASE|ERROR)' "$log" | grep -vE '^tc_stop_drops(_equal)?: REP' | head -12 || true
grep -E '^tc_stop_drops(_equal)?: REP' "$log" | head -3 || true

# VERDICT
if [ "$mutation" = "none" ]; then
  if [ "$status" -eq 0 ] && [ "$bench" = "PASS" ] && grep -q '^CASE .* PASS$' "$log" && ! grep -q '^CASE .* FAIL$' "$log"; then
    echo "lane drops: +test=$test_name PASS in $seconds s, log $log"
    exit 0
  fi
  echo "lane drops: +test=$test_name FAIL (exit $status, bench ${bench:-no verdict}), log $log"
  exit 1
fi
# A crash, a run without its verdict or a failure for another reason is no answer.
if [ "$bench" = "FAIL" ] && grep -E '^ERROR ' "$log" | head -1 | grep -qE "$first_pattern" \
    && { [ -z "$later_pattern" ] || grep -E '^ERROR ' "$log" | grep -qE "$later_pattern"; }; then
  echo "lane drops: +test=$test_name fails on the patched copy as required ($seconds s), log $log"
  exit 0
fi
echo "lane drops: NOT SEEN, +test=$test_name was expected to fail on the patched copy with '$first_pattern' (exit $status, bench ${bench:-no verdict}), log $log"
exit 1
