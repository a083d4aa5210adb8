#!/usr/bin/env bash
# Runs the simulator: simulate.sh TOP FILE... with FILE a source, or a cell library ending in _220101.v.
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
exec poppy sim --top "$top" --seed 1 "${arguments[@]}"
