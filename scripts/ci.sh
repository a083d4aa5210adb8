#!/usr/bin/env bash
# Runs make steps in order, keeps going after a failure, and prints one
# summary line that the CI reader understands.
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failed_names=()
log_dir="${STEP_LOGS:-build/ci}"
mkdir -p "$log_dir"

for step in "${steps[@]}"; do
  log="${log_dir}/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$step")
    verdict=FAIL
  fi
  echo "${verdict} ${step} ($(( $(date +%s) - start )) s, log ${log})"
  tail -n 5 "$log" | sed 's/^/    /'
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
