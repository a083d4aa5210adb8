#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The simulator command comes from the tools make include: SIMULATE TOP FILE...
: "${SIMULATE:?SIMULATE is not set; it is defined with the simulator in tools/}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cell_models="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_models" ]; then
  echo "missing the kit's cell models: $cell_models"
  exit 1
fi

root="$(pwd)"
out="$root/build/tests/fifo_unit"
mkdir -p "$out"
cd "$out"

status=0
$SIMULATE async_fifo_tb "$root/rtl/sync_bit.sv" "$root/rtl/clock_gate.sv" "$root/rtl/async_fifo.sv" \
  "$root/tb/async_fifo_tb.sv" "$cell_models" > run.log 2>&1 || status=$?
grep -E '^(depth|ERROR|FIFO)' run.log || true

if [ "$status" -ne 0 ] || ! grep -q '^FIFO PASS$' run.log; then
  echo "async_fifo unit test failed, log in $out/run.log"
  exit 1
fi
echo "1 passed, 0 failed"
