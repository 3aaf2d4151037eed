#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

# INPUTS
# The checker refuses links and inputs in its working folder, so its inputs lie one folder below.
mkdir -p "$work/in"
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done
${SYNTH:-gatesyn} ref --top "$top" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "reference of $top failed"; exit 1; }
python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" --port scan_out
cp -r "$stages" "$work/in/stages"
# Synthesis writes its stages without the black boxes' modules, which the checker then can't read.
if [ -n "${EQUIV_BLACKBOXES:-}" ]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# Findings of undriven nets and case pragmas would need dont_care, which lets any value pass: stop
# on them instead. An x that the RTL itself writes (the unlisted arm of a one-hot case) is kept free
# under golden_x: free, so the netlist must agree whatever value it takes.
if grep -E '^(undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  echo "reference of $top has unknown values; read $work/in/ref.findings"
  exit 1
fi

# JOB
liberty=$(printf "'%s', " $EQUIV_LIBS)
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
crossings: ${EQUIV_CROSSINGS:-refused}
control_rule: ${EQUIV_CONTROL_RULE:-on}
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
JOB

# CHECK
# Only exit 0 is a proof; 2 means no answer, which is a failure too.
cd "$work"
status=0
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $top: exit $status, see $work/run.log"
  exit 1
fi
echo "equivalence of $top: proved"
