#!/bin/bash
# ============================================================================
# eqcheck.sh  eqcheck of a placed netlist against its RTL
# ============================================================================
# Usage: eqcheck.sh FOLDER TOP NETLIST STAGES SCAN_ENABLE SCAN_OUT -- RTL..
# LIBS, THREADS and EQ_BUDGET_S come from the environment. eqcheck refuses
# a path through a link and inputs in its working folder, so the job runs in
# the real folder and its inputs lie one folder below.

set -euo pipefail

folder=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
scan_enable=$5
scan_out=$6
shift 6
[ "$1" = "--" ] && shift

rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(for lib in $LIBS; do echo --lib "$lib"; done) \
    --remove-port "$scan_out" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# Netlist without the scan outputs
sed -e "/^ *output .* $scan_out;/d" \
    -e "/^ *assign $scan_out\[/d" \
    -e "s/^\( *\)$scan_out,\$/\1/" \
    "$netlist" > "$folder/in/netlist.v"

# Job
libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$scan_enable: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQ_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
