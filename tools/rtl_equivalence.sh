#!/usr/bin/env bash
# Proves two RTL versions of one module equal: rtl_equivalence.sh TOP CLOCK OUT_DIR GOLDEN... -- CANDIDATE...
# With RESET=PORT (active low) the registers need not pair, and the outputs are compared after that reset.
set -uo pipefail
start=$(date +%s)

no_answer() {
  echo "rtl equivalence: no answer ($1)"
  exit 2
}

[ $# -ge 6 ] || no_answer "usage: rtl_equivalence.sh TOP CLOCK OUT_DIR GOLDEN... -- CANDIDATE..."
top="$1"
clock="$2"
out="$3"
shown="$3"
shift 3
golden=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  golden+=("$1")
  shift
done
[ $# -gt 0 ] && shift
candidate=("$@")
[ ${#golden[@]} -gt 0 ] && [ ${#candidate[@]} -gt 0 ] || no_answer "a golden and a candidate are both needed"
for file in "${golden[@]}" "${candidate[@]}"; do
  [ -s "$file" ] || no_answer "no source at $file"
done
golden=($(realpath "${golden[@]}"))
candidate=($(realpath "${candidate[@]}"))

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with the inputs one level below.
mkdir -p "$out" || no_answer "cannot make $out"
rm -rf "$out/in" "$out"/*.log "$out/job.yaml" "$out/report.json"
mkdir -p "$out/in" || no_answer "cannot make $out"
out="$(cd "$out" && pwd -P)"
cd "$out" || no_answer "cannot enter $out"

# REFERENCES
gatesyn ref --top "$top" --findings in/golden.findings -o in/golden.v "${golden[@]}" > reference.log 2>&1 \
  || no_answer "no reference of the golden, see $out/reference.log"
gatesyn ref --top "$top" --findings in/candidate.findings --json in/candidate.json -o in/candidate_words.v \
  "${candidate[@]}" >> reference.log 2>&1 || no_answer "no reference of the candidate, see $out/reference.log"

# CANDIDATE AS GATES
# eqcheck takes word cells in the golden alone, so the candidate's reference is lowered to Yosys's
# gate cells. Nothing is optimised on the way, and opt_clean drops only wires that nothing reads.
yosys -q -l lower.log -p "read_json in/candidate.json; hierarchy -top $top; techmap; opt_clean; \
  write_verilog -noattr -noexpr in/candidate.v" > /dev/null 2>&1 || no_answer "the candidate was not lowered, see $out/lower.log"

# JOB
# Registers pair one to one and the designs start from any common state, with no reset. With RESET, a
# register may differ between the designs, and both start from any state through one reset cycle.
if [ -n "${RESET:-}" ]; then
  claim="registers: free
mode: reset
reset: {$RESET: 0}
reset_cycles: 1"
else
  claim="registers: paired
mode: strict"
fi
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
coarse_cells: true
fine_cells: both
$claim
clock: ['$clock']
report_json: report.json
threads: ${THREADS:-4}
budget_wall_s: 600
EOF

eqcheck --config job.yaml > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Only exit 0 with a verdict of equal, every register paired (unless RESET) and the outputs compared
# passes, and only exit 1 with a difference counts as not equivalent. Every other end (refused input,
# budget, crash) is no answer.
python3 - "$status" "$seconds" "$out" "$shown" "${RESET:-}" <<'EOF'
import json
import sys

status, seconds, out, shown, reset = int(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5]
try:
    report = json.load(open(f"{out}/report.json"))
except (OSError, ValueError) as error:
    print(f"rtl equivalence: no answer (exit {status}, no report: {error})")
    sys.exit(2)

verdict = report.get("verdict")
counted = report.get("counted", {})
outputs = counted.get("outputs_compared")
stores = counted.get("stores")
where = f"{seconds} s, log {shown}/proof.log"
registers = report.get("registers", {})
unpaired = sum(registers.get("unpaired", [1]))
if reset and status == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass" and outputs:
    print(f"rtl equivalence: equivalent after a reset on {reset}, {outputs} output bits compared, registers free, "
          f"{stores[0]} and {stores[1]} stores, {where}")
    for assumption in report.get("assumes", []):
        print(f"rtl equivalence: assumes {assumption}")
    sys.exit(0)
if not reset and status == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass" and unpaired == 0 and outputs:
    print(f"rtl equivalence: equivalent, {outputs} output bits compared, {registers.get('paired')} registers paired "
          f"one to one of {stores[0]} and {stores[1]}, {unpaired} unpaired, from any common start state, {where}")
    for assumption in report.get("assumes", []):
        print(f"rtl equivalence: assumes {assumption}")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT":
    print(f"rtl equivalence: not equivalent, {report.get('why')}, {where}")
    sys.exit(1)
print(f"rtl equivalence: no answer (exit {status}, verdict {verdict}: {report.get('why')}), {where}")
sys.exit(2)
EOF
