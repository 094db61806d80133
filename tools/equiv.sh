#!/bin/bash
# eqcheck of the placed dme netlist against gatesyn's reference of the RTL.
# Inputs from make: EQUIV_DIR, EQUIV_NETLIST, EQUIV_STAGES, EQUIV_RTL, EQUIV_LIBS, EQUIV_THREADS.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

lib_flags=()
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

gatesyn ref --top dme "${lib_flags[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQUIV_RTL
cp "$EQUIV_NETLIST" "$work/in/dme.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

if [ -s "$work/in/ref.v.boxes" ]; then
  inputs=$'\n  - [\'in/ref.v\', \'in/ref.v.boxes\']\n  - [\'in/dme.v\', \'in/ref.v.boxes\']'
else
  inputs=" ['in/ref.v', 'in/dme.v']"
fi

# An x that the RTL writes may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

# Both clocks count, so the pulse rule is off. scan_en holds every flop on its D input.
cat > "$work/job.yaml" <<EOF
input_paths:$inputs
verilog_design1_top: 'dme'
verilog_design2_top: 'dme'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
