#!/usr/bin/env bash
# Build one miter of the original and a mutated RTL and run its proof
# usage: prove.sh PROOF, with FORMAL (output folder), FORMAL_RTL (RTL folder, rtl unless given)
# and FORMAL_JOBS in the environment
set -euo pipefail

proof=$1
formal=${FORMAL:-build/formal}
rtl_folder=${FORMAL_RTL:-rtl}
jobs=${FORMAL_JOBS:-4}
out=$formal/$proof

if [[ ! -f $rtl_folder/dme.sv ]]; then
  echo "prove.sh: no RTL in $rtl_folder" >&2
  exit 2
fi
units="$rtl_folder/dme_sync.sv $rtl_folder/dme_clock_gate.sv $rtl_folder/dme_sram_256x128.sv $rtl_folder/dme_sram_256x64.sv"
defines=""
properties=""
expect=pass
failing=""

# scope and options of each proof
case $proof in
  rec18 | rec18_selftest | rec18_outputs)
    top=rec_scope
    rtl="$rtl_folder/dme_ctrl.sv $rtl_folder/dme_rec.sv"
    mutated=$rtl_folder/dme_rec.sv
    mutant=fetch_row7_stuck1
    properties=tests/formal/rec18.vh
    task=kind
    options="--reset rst --loose u_rec.new_block_seen"
    for net in u_rec.fetch_state u_rec.fetch_row u_rec.fetch_col u_rec.new_block_seen u_ctrl.age \
               next_row next_col next_valid blk_start pred_ready; do
      options="$options --probe $net"
    done
    if [[ $proof != rec18 ]]; then
      mutant=fetch_col0_stuck1
      task=bmc
      expect=fail
      failing="rec18.vh"
    fi
    if [[ $proof == rec18_outputs ]]; then
      properties=""
      task=bmc
      failing="harness.v"
    fi
    ;;
  regs20 | regs20_selftest)
    top=dme_regs
    rtl="$rtl_folder/dme_regs.sv"
    mutated=$rtl_folder/dme_regs.sv
    mutant=core_width_reset_bit7
    properties=tests/formal/regs20.vh
    task=multiclock
    options="--reset rst --apart cfg_width --loose core_width"
    for net in take_values frame_go core_enable core_width; do
      options="$options --probe $net"
    done
    if [[ $proof == regs20_selftest ]]; then
      mutant=core_width_take_bit7
      defines="-DPACED"
      task=bmc_multiclock
      expect=fail
      failing="regs20.vh"
    fi
    ;;
  core20 | core20_selftest)
    top=core_scope
    rtl="$rtl_folder/dme_ctrl.sv $rtl_folder/dme_rec.sv $rtl_folder/dme_wcache.sv"
    rtl="$rtl $rtl_folder/dme_cwin.sv $rtl_folder/dme_cand.sv $rtl_folder/dme_sad.sv"
    mutated=""
    mutant=""
    properties=tests/formal/core20.vh
    task=kind
    options="--reset rst --split cfg_width --same-rtl --share"
    for register in u_rec.last_col u_rec.last_word u_rec.last_beat u_rec.above_ready_seen u_wcache.need_final \
                    u_wcache.strips_ok u_cand.addr_column u_cand.addr_shift u_sad.result_last; do
      options="$options --loose $register"
    done
    for net in u_ctrl.running u_ctrl.aligning frame_aligned blk_start u_rec.pr_enabled u_rec.pr_draining \
               pr_ready u_rec.even_valid u_rec.odd_valid wf_ready cw_ready u_wcache.count u_cwin.count \
               u_wcache.taking u_cwin.taking u_ctrl.age sched_valid addr_valid u_sad.tag_address u_sad.tag_read \
               u_sad.tag_rows u_sad.tag_columns u_sad.tag_groups u_sad.tag_cost u_sad.tag_triple u_sad.tag_offset; do
      options="$options --probe $net"
    done
    if [[ $proof == core20_selftest ]]; then
      defines="-DWIDTH_FREE"
      task=bmc
      expect=fail
      failing="core20.vh"
    fi
    ;;
  *)
    echo "prove.sh: no proof $proof" >&2
    exit 2
    ;;
esac

start=$SECONDS
rm -rf "$out"
mkdir -p "$out"

# the two netlists
gold_rtl="$units $rtl"
gate_rtl="$units $rtl"
if [[ -n $mutant ]]; then
  python3 tests/formal/mutate.py --rtl "$rtl_folder" "$mutant" "$out/$(basename "$mutated")" | tee "$out/mutant.txt"
  gate_rtl="$units ${rtl/$mutated/$out/$(basename "$mutated")}"
else
  echo "no mutant: both copies are the original RTL" | tee "$out/mutant.txt"
fi
scope=""
if [[ -f tests/formal/$top.sv ]]; then
  scope=tests/formal/$top.sv
  python3 tests/formal/wiring.py "$scope" "$rtl_folder/dme.sv"
fi
for role in gold gate; do
  files=${role}_rtl
  yosys -q -l "$out/$role.log" -p "read_verilog -sv -lib tests/formal/boxes.v; read_slang --top $top ${!files} $scope;
    hierarchy -top $top; proc; flatten; memory -nomap; memory_map; opt_clean; write_json $out/$role.flat.json"
done

# the miter and its harness
properties_option=""
if [[ -n $properties ]]; then
  cp "$properties" "$out/"
  properties_option="--properties $properties"
fi
python3 tests/formal/miter.py --top "$top" --gold "$out/gold.flat.json" --gate "$out/gate.flat.json" --out "$out" \
  $options $properties_option
sed -e "s/@DEFINES@/$defines/" -e "s/@PROPERTIES@/$(basename "${properties:-none}")/" tests/formal/proof.sby > "$out/proof.sby"
if [[ -z $properties ]]; then
  sed -i '/^none$/d' "$out/proof.sby"
fi

# the proof
set +e
(cd "$out" && sby -f -j "$jobs" proof.sby "$task" > sby.log 2>&1)
set -e
status=$(cut -d' ' -f1 "$out/proof_$task/status" 2>/dev/null || echo ERROR)
summary=$(grep -E "summary: (engine|successful|failed assertion|  failed assertion)|DONE" "$out/sby.log" | sed 's/^SBY [0-9:]* //' || true)
echo "$summary"
echo "$proof: $status after $((SECONDS - start)) s (expected $(tr a-z A-Z <<< "$expect"))"

if [[ $expect == pass ]]; then
  [[ $status == PASS ]]
else
  [[ $status == FAIL ]] || exit 1
  if [[ -n $failing ]] && ! grep -q "failed assertion .* at $failing" "$out/sby.log"; then
    echo "$proof: the failed assertion is not in $failing" >&2
    exit 1
  fi
fi
