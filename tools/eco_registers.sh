#!/bin/bash
# ============================================================================
# eco_registers.sh  Registers whose next state a netlist change altered
# ============================================================================
# Usage: eco_registers.sh FOLDER OLD.v NEW.v TOP OUT.txt
# LIBS, THREADS and EQ_BUDGET_S come from the environment. eqcheck pairs the
# registers of both netlists by name and lists every compare point that
# differs. OUT.txt gets one line a point: a changed register, a new
# register of the patched netlist, or a changed output. Anything else (a
# block's input, a clock or reset pin, a register of the release that has
# gone) or an undecided point stops the step.

set -euo pipefail

folder=$(realpath -m "$1")
old=$2
new=$3
top=$4
out=$5

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$old" "$folder/in/old.v"
cp "$new" "$folder/in/new.v"

libs=$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
threads: $THREADS
budget_wall_s: $EQ_BUDGET_S
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    tail -5 "$folder/run.log"
    echo "eco_registers.sh: eqcheck ended with $status" >&2
    exit 1
fi

python3 - "$folder/report.json" "$status" "$out" <<'PYTHON'
import ast, json, sys
report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
comparison = report["comparison"]
if isinstance(comparison, str):
    comparison = ast.literal_eval(comparison)
diagnosis = report.get("diagnosis", {})
if isinstance(diagnosis, str):
    diagnosis = ast.literal_eval(diagnosis)
differences = comparison.get("differences", [])
if status == 1 and not differences:
    sys.exit("eco_registers.sh: no difference listed in a failing compare")
if diagnosis.get("undecided", 0):
    sys.exit("eco_registers.sh: undecided points")

# The compare stops at its first difference, so the list comes from the
# diagnosis, which tries every point.
failing = diagnosis.get("failing", []) if status == 1 else []
if status == 1 and len(failing) != diagnosis.get("failing_found", -1):
    sys.exit("eco_registers.sh: the diagnosis lists fewer points than it found")
lines = []
for point in failing:
    golden, candidate = point["golden"], point["candidate"]
    if golden != candidate:
        sys.exit(f"eco_registers.sh: {golden} / {candidate} pair differently")
    if golden.endswith(":data"):
        lines.append(("changed", golden[: -len(":data")]))
    elif ":" not in golden:
        lines.append(("output", golden))
    else:
        sys.exit(f"eco_registers.sh: {golden} is neither a register's next state nor an output")
for register in diagnosis.get("unmatched", []):
    if register.get("design") != "candidate" or register.get("cause") != "no partner":
        sys.exit(f"eco_registers.sh: {register} has no partner in the patched netlist")
    lines.append(("new", register["register"]))
with open(sys.argv[3], "w") as channel:
    for kind, name in sorted(lines):
        channel.write(f"{kind} {name}\n")
counts = {kind: sum(1 for k, _ in lines if k == kind) for kind in ("changed", "new", "output")}
print("registers with a new next state: {changed}, new registers: {new}, changed outputs: {output}".format(**counts))
PYTHON
