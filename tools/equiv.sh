#!/bin/bash
set -euo pipefail

work=$1 top=$2 rtl=$3 netlist=$4 clocks=$5 constants=$6 removed=$7 hints=$8 libs=$9

for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || { echo "equiv: $tool not found"; exit 2; }
done
for file in $netlist $rtl $libs; do
    [ -f "$file" ] || { echo "equiv: missing input $file"; exit 2; }
done
[ -d "$hints" ] || { echo "equiv: missing synthesis stages $hints"; exit 2; }

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

# REFERENCE
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

# Unknowns in the RTL (case defaults, undriven bits) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the reference has unknowns, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi

# CANDIDATE
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"
lib_list=()
for lib in $libs; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
        *) cp "$lib" "$work/in/lib/$name" ;;
    esac
    lib_list+=("'in/lib/$name'")
done

# START STATES
# The tile has no reset. A register copy made in layout shares D and clock with its original, so the two
# may power up unlike each other and agree from the first clock on. With EQUIV_SETTLE_TICKS = N the
# comparison starts N clocks after power-up (mode settled), and registers stay free; otherwise every
# power-up of the netlist must act as one of the RTL (mode replace).
mode=replace
settle_line=
if [ -n "${EQUIV_SETTLE_TICKS:-}" ]; then
    mode=settled
    settle_line="settle_ticks: $EQUIV_SETTLE_TICKS"
fi

# JOB
join() { local IFS=,; echo "$*"; }
clock_list=()
for clock in $clocks; do clock_list+=("'$clock'"); done
constant_list=()
for pair in $constants; do constant_list+=("${pair%%=*}: ${pair#*=}"); done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(join "${lib_list[@]}")]
mode: $mode
golden_x: $golden_x
coarse_cells: true
clock: [$(join "${clock_list[@]}")]
constants: {$(join "${constant_list[@]}")}
hints: ['in/hints']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
EOF
if [ -n "$settle_line" ]; then
    echo "$settle_line" >> "$work/job.yaml"
fi
# With several clocks the checker asks for the control rule off; glitches and crossings are then left to
# the sign-off crossing check.
if [ ${#clock_list[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: PASS $top (mode $mode${settle_line:+, $settle_line})" ;;
    1) echo "equiv: FAIL $top is not equivalent" ;;
    2) echo "equiv: FAIL $top has no answer within the budget" ;;
    *) echo "equiv: FAIL eqcheck could not run the job (exit $status)" ;;
esac
exit $status
