#!/usr/bin/env bash
# stall_fifo_depth.sh OUT DEPTH EXPECT [PATCH]: runs the bench's stall case (+test=stall) on a copy of the
# design whose FIFO_DEPTH default is DEPTH, patched if PATCH is given. The sign-off bench cannot set the
# parameter, so the copy's default is changed. EXPECT is pass, or order for a run that must end with
# the stall case failing on the order of its records. The exit status is 0 when the outcome is the
# expected one.
set -euo pipefail
cd "$(dirname "$0")/.."

out="$(realpath -m "$1")"
depth="$2"
expect="$3"
mutation="${4:-none}"
: "${SIMULATE:?SIMULATE is not set; it is defined with the simulator in tools/}"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
case "$expect" in
  pass|order) ;;
  *) echo "stall case: unknown expectation $expect"; exit 1 ;;
esac
if [ ! -f "$cell_models" ]; then
  echo "stall case: missing $cell_models"
  exit 1
fi

# COPY
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl tb design.json "$out/src"
if [ "$mutation" != "none" ]; then
  patch -p1 --no-backup-if-mismatch -d "$out/src" < "$mutation" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "stall case: the patch does not apply"; exit 1; }
fi
sed -i -E "s/(parameter int FIFO_DEPTH = )[0-9]+/\1$depth/" "$out/src/rtl/flow_stitcher.sv"
if ! grep -q "parameter int FIFO_DEPTH = $depth\$" "$out/src/rtl/flow_stitcher.sv"; then
  echo "stall case: FIFO_DEPTH could not be set to $depth in the copy"
  exit 1
fi
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
  print(" ".join(sys.argv[1] + "/" + f for f in design["files"] + design["bench"]["files"]))' "$out/src")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["clocks"][0]["period_ns"])' "$out/src")

# RUN
log="$out/stall.log"
status=0
# shellcheck disable=SC2086
(cd "$out" && $SIMULATE flow_stitcher_tb -I"$out/src/tb" $files "$cell_models" +test=stall +period_ns="$period") \
  > "$log" 2>&1 || status=$?
bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f2 || true)
grep -E '^(tc_order_after_stall|CASE|ERROR)' "$log" | head -6 || true

# VERDICT
if [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && [ "$bench" = "PASS" ] && grep -q '^CASE tc_order_after_stall PASS$' "$log"; then
    echo "stall case: PASS at FIFO_DEPTH $depth, log $log"
    exit 0
  fi
  echo "stall case: FAIL at FIFO_DEPTH $depth (exit $status, bench ${bench:-no verdict}), log $log"
  exit 1
fi
# A design that breaks the order shows records that match no waiting descriptor or leave out of order,
# never a crash or a failed build.
if [ "$bench" = "FAIL" ] && grep -qE '^ERROR .*(matches no descriptor that is waiting|left the merge after)' "$log" \
    && ! grep -q '^CASE tc_order_after_stall PASS$' "$log"; then
  echo "stall case: the patched design breaks the order at FIFO_DEPTH $depth as expected, log $log"
  exit 0
fi
echo "stall case: FAIL, the patched design was expected to break the order at FIFO_DEPTH $depth (exit $status, bench ${bench:-no verdict}), log $log"
exit 1
