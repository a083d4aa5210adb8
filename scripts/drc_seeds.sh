#!/bin/bash
# Further draws of the sign-off DRC windows on one GDS, side by side, until every window of the die
# has been checked or ten draws in a row add none: drc_seeds.sh CONFIG OUT_ROOT [PARALLEL [FIRST_SEED]]
# The run with the default draw, if its folder is given as DRC_SEEDS_START, counts as seed 0.
set -u
config=$1
root=$2
parallel=${3:-4}
seed=${4:-1}
mkdir -p "$root"
folders=()
[ -n "${DRC_SEEDS_START:-}" ] && folders+=("$DRC_SEEDS_START")
idle=0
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
    before=$($PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}" 2>/dev/null | sed -n 's/^distinct windows over .* runs: //p')
    folders+=("$out")
    report=$($PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}")
    after=$(echo "$report" | sed -n 's/^distinct windows over .* runs: //p')
    echo "$report" | grep "^$out:"
    if [ "${after:-0}" -gt "${before:-0}" ]; then idle=0; else idle=$((idle + 1)); fi
  done
  echo "$report" | sed -n '/^distinct/,$p' > "$root/coverage.txt"
  head -2 "$root/coverage.txt"
  missing=$(sed -n 's/.*not reached: //p' "$root/coverage.txt")
  if [ "${missing:-1}" -eq 0 ] || [ "$idle" -ge 10 ]; then break; fi
done
$PYTHON_EXE "$(dirname "$0")/drc_windows.py" "${folders[@]}" > "$root/windows.txt"
status=$?
cat "$root/windows.txt"
exit $status
