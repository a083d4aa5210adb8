#!/bin/bash
# Further draws of the sign-off DRC windows on one GDS, side by side, until every window of the die
# has been checked or ten draws in a row add none: drc_seeds.sh CONFIG OUT_ROOT [PARALLEL [FIRST_SEED]]
# The run with the default draw, if its folder is given as DRC_SEEDS_START, counts as seed 0. With
# DRC_SEEDS_CHANGED="BEFORE_DEF AFTER_DEF", only the windows in which the two DEFs differ count: the
# draws go on until each of them has been reached or ten draws in a row reach none of the rest.
set -u
config=$1
root=$2
parallel=${3:-4}
seed=${4:-1}
mkdir -p "$root"
folders=()
[ -n "${DRC_SEEDS_START:-}" ] && folders+=("$DRC_SEEDS_START")
idle=0

# Changed windows that the given draws reached
changed_reached() {
  $PYTHON_EXE "$(dirname "$0")/changed_windows.py" $DRC_SEEDS_CHANGED --reached "$@" 2>/dev/null |
    awk '$1 ~ /^[0-9]+$/ && $NF == "yes" { count++ } END { print count + 0 }'
}

while :; do
  batch=()
  for ((i = 0; i < parallel; i++)); do
    out="$root/seed$seed"
    signoff run "$config" --only drc --seed "$seed" -j 2 --out "$out" > "$root/seed$seed.log" 2>&1 &
    batch+=("$out")
    seed=$((seed + 1))
  done
  wait
  for out in "${batch[@]}"; do
    if [ -n "${DRC_SEEDS_CHANGED:-}" ]; then
      before=$(changed_reached "${folders[@]}")
      folders+=("$out")
      after=$(changed_reached "${folders[@]}")
      echo "$out: changed windows reached $after"
    else
      before=$($PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}" 2>/dev/null | sed -n 's/^distinct windows over .* runs: //p')
      folders+=("$out")
      report=$($PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}")
      after=$(echo "$report" | sed -n 's/^distinct windows over .* runs: //p')
      echo "$report" | grep "^$out:"
    fi
    if [ "${after:-0}" -gt "${before:-0}" ]; then idle=0; else idle=$((idle + 1)); fi
  done
  if [ -n "${DRC_SEEDS_CHANGED:-}" ]; then
    $PYTHON_EXE "$(dirname "$0")/changed_windows.py" $DRC_SEEDS_CHANGED --reached "${folders[@]}" > "$root/coverage.txt"
    grep -E '^(changed windows|windows reached|FAIL)' "$root/coverage.txt"
    missing=$(sed -n 's/^changed windows reached by no draw: \([0-9]*\).*/\1/p' "$root/coverage.txt")
    missing=${missing:-0}
  else
    echo "$report" | sed -n '/^distinct/,$p' > "$root/coverage.txt"
    head -2 "$root/coverage.txt"
    missing=$(sed -n 's/.*not reached: //p' "$root/coverage.txt")
  fi
  if [ "${missing:-1}" -eq 0 ] || [ "$idle" -ge 10 ]; then break; fi
done
$PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}" > "$root/windows.txt"
status=$?
cat "$root/windows.txt"
exit $status
