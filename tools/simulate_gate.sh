#!/usr/bin/env bash
# Runs the simulator on a layout netlist: simulate_gate.sh TOP FILE... with FILE a source, an option
# such as -I DIR, or a cell library of the kit (asap7sc7p5t_*.v). The cell models' timing paths and
# checks are off, so every cell switches in zero time.
set -euo pipefail
top="$1"
shift
arguments=()
for file in "$@"; do
  case "$file" in
    *asap7sc7p5t_*.v) arguments+=(-v "$file") ;;
    *) arguments+=("$file") ;;
  esac
done
exec poppy sim --top "$top" --seed 1 -nospecify --timescale 1ns/1ps --threads "${GATE_THREADS:-3}" "${arguments[@]}"
