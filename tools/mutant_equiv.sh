#!/bin/bash
# eqcheck of the whole dme from reset: gatesyn's reference of the RTL against a synthesized netlist of
# the RTL with one mutant. Inputs from make: MUTANT_EQUIV_DIR, MUTANT_NETLIST, MUTANT_STAGES, EQUIV_RTL,
# EQUIV_LIBS, EQUIV_THREADS, MUTANT_UNSET, MUTANT_BUDGET.
set -euo pipefail

work=$(realpath -m "$MUTANT_EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

lib_flags=()
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

gatesyn ref --top dme "${lib_flags[@]}" --threads "$EQUIV_THREADS" --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $EQUIV_RTL
cp "$MUTANT_NETLIST" "$work/in/dme.v"
cp -r "$MUTANT_STAGES" "$work/in/stages"

# Both designs start from the resets and are compared at every output after them. The registers that
# no reset sets power up alike in both (coupled) or as the tool's default (fixed).
cat > "$work/job.yaml" <<EOT
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/dme.v', 'in/ref.v.boxes']
verilog_design1_top: 'dme'
verilog_design2_top: 'dme'
liberty_files: [$lib_list]
mode: reset
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'apb_pclk']
control_rule: off
reset: {rst_n: 0, apb_presetn: 0}
reset_cycles: 6
unset_registers: $MUTANT_UNSET
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $MUTANT_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOT

cd "$work"
eqcheck --config job.yaml
