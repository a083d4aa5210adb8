#!/bin/sh
# usage: run_probes.sh MODEL_DIR WORK_DIR "RUMUR_FLAGS" TIME_LIMIT
# Reads MODEL_DIR/probes.tsv: name, model, sed edits, expected message.
model_dir=$1
work=$2
flags=$3
limit=$4
summary=$work/summary.txt

mkdir -p "$work"
: > "$summary"
tab=$(printf '\t')

grep -v '^#' "$model_dir/probes.tsv" | grep -v '^$' | while IFS="$tab" read -r name model edits expected; do
    sed -e "$edits" "$model_dir/$model.m" > "$work/$name.m"
    if cmp -s "$work/$name.m" "$model_dir/$model.m"; then
        echo "FAIL $name: edits changed nothing" | tee -a "$summary"
        continue
    fi
    rumur $flags --output "$work/$name.c" "$work/$name.m" > "$work/$name.gen.log" 2>&1 \
        && cc -O2 -mcx16 -o "$work/$name.verifier" "$work/$name.c" -lpthread
    if [ $? -ne 0 ]; then
        echo "FAIL $name: generation or compilation failed" | tee -a "$summary"
        continue
    fi
    timeout "$limit" "$work/$name.verifier" > "$work/$name.log" 2>&1
    status=$?
    states=$(grep "states, .* rules fired" "$work/$name.log" | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no result within $limit s" | tee -a "$summary"
    elif [ "$status" -ne 0 ] && grep -qF -- "$expected" "$work/$name.log"; then
        echo "PASS $name: failed as expected ($expected), $states" | tee -a "$summary"
    else
        echo "FAIL $name: exit $status, expected \"$expected\", $states" | tee -a "$summary"
    fi
done

if grep -q '^FAIL' "$summary"; then
    echo "$(grep -c '^FAIL' "$summary") probe(s) did not fail as listed"
    exit 1
fi
echo "$(grep -c '^PASS' "$summary") probes failed as listed"
