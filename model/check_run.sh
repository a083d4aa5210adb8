#!/bin/sh
# usage: check_run.sh VERIFIER LOG TIME_LIMIT
verifier=$1
log=$2
limit=$3

timeout "$limit" "$verifier" > "$log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
    echo "FAIL $verifier: no result within $limit s (see $log)"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL $verifier: exit $status (see $log)"
    grep -m 3 -A 2 "error trace for\|violated\|deadlock" "$log"
    exit 1
fi
summary=$(grep "states, .* rules fired" "$log" | sed 's/^[[:space:]]*//')
if [ -z "$summary" ]; then
    echo "FAIL $verifier: no state count in $log"
    exit 1
fi
echo "PASS $verifier: $summary"
