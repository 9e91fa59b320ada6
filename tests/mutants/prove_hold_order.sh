#!/bin/bash
# ============================================================================
# prove_hold_order.sh  Model check of the forward sample hold order
# ============================================================================

# Usage: tests/mutants/prove_hold_order.sh [output folder]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/mut/hold_order}
limit=${PROOF_SECONDS:-900}
mkdir -p "$out"
out=$(cd "$out" && pwd)

read_flags='--compat vcs --ignore-timing'
units='flint_pkg bcjr_pkg apr_rx apr_store bcjr_bwd bcjr_core bcjr_ctrl bcjr_fetch bcjr_fwd
       bcjr_llr branch_cap branch_square bwd_store ext_tx fwd_store min_tree sram_256x32'
properties=2
memory_ports=14

# ============================================================================
# RTL copies
# ============================================================================

# $1 fault name; copies rtl/ and applies the fault as run_schedule_checks.py does
fault_copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp -r "$root/rtl" "$out/$1/rtl"
  patch -s -p1 -d "$out/$1" -i "$root/tests/mutants/faults/$1.patch"
}

# ============================================================================
# SymbiYosys job
# ============================================================================

# $1 RTL folder. The detector's own store assertions are dropped, because
# with free inputs they are not what this job proves. The SRAM models'
# memories are removed, so that their read data is free. This only widens
# what is proven, and it keeps the AIGER and SMT-LIB models of the job
# alike for the replay of a counterexample.
#
# Two PDR engines run side by side, the second on the model after signal
# correspondence and rewriting, and the first answer decides. PDR's time to a
# counterexample of a fault changes with the model's structure: one engine
# alone took 13 s on one RTL and no answer in 900 s on another. A
# counterexample is replayed from reset by Yosys's simulator (vcd_sim), which
# reports the failing assertion and its step.
sby_file() {
  local sources=""
  for unit in $units; do
    sources="$sources $1/$unit.sv"
  done
  cat <<EOF
[options]
mode prove
timeout $limit
vcd_sim on

[engines]
abc pdr
abc scorr; dc2; pdr

[script]
read_slang --top hold_order_proof $read_flags $sources $root/models/fakeram7_256x32.sv $root/tests/mutants/hold_order_props.sv
hierarchy -top hold_order_proof
delete t:\$check a:src=*hold_order_props.sv* %d
select -assert-count $properties t:\$check r:FLAVOR=assert %i
select -assert-count $memory_ports t:\$memrd* t:\$memwr* %u
delete t:\$memrd* t:\$memwr*
EOF
}

# ============================================================================
# Runs
# ============================================================================

# $1 case name, $2 RTL folder, $3 assertion expected to fail or empty;
# prints the verdict word. A counterexample counts only once it has been
# replayed from reset, which adds its step to the summary.
run() {
  local log="$out/$1/sby.log"
  mkdir -p "$out/$1"
  sby_file "$2" > "$out/$1/hold_order.sby"
  # SymbiYosys takes its job slots from a make jobserver in MAKEFLAGS. Under
  # make ci's two jobs it then ran one process at a time, and a counterexample
  # waited for its replay behind the other engine until the time limit. The
  # job gets three slots of its own: both engines and the replay.
  (cd "$out/$1" && env -u MAKEFLAGS -u MFLAGS timeout $((limit + 120)) sby -j 3 -f hold_order.sby > sby.log 2>&1)
  local status=$?
  if [ $status = 124 ] || grep -q 'DONE (TIMEOUT' "$log"; then
    echo timeout
  elif [ $status = 0 ] && grep -q 'Property proved' "$log" && grep -q 'DONE (PASS, rc=0)' "$log"; then
    echo proven
  elif [ -n "$3" ] && grep -q 'DONE (FAIL' "$log" &&
       grep -Eq "failed assertion hold_order_proof\\.$3 at .* step [0-9]+" "$log"; then
    echo counterexample
  else
    echo error
  fi
}

# $1 file, $2 pattern; tool lines without the long source paths
show() {
  grep -Eh "$2" "$1" 2>/dev/null | sed 's/ at [^ ]*//' | awk '!seen[$0]++'
}

verdict=PASS

# Frozen RTL: both cases of the hold order proven for all inputs from reset
result=$(run rtl "$root/rtl" "")
show "$out/rtl/sby.log" 'Property proved|summary: engine|DONE'
if [ "$result" = proven ]; then
  echo "PASS: every odd step reads the hold of its own slot's even step, so mutant 8 (bcjr_fetch.sv:131) is read by no valid busy step"
else
  echo "FAIL: the hold order is not proven ($result), log $out/rtl/sby.log"
  verdict=FAIL
fi

# Expected fails, each on the assertion that the bench reports for it
for fault in even_step_skipped:own_load pair_order_swapped:slot_order; do
  name=${fault%%:*}
  expected=${fault##*:}
  if fault_copy "$name"; then
    result=$(run "$name" "$out/$name/rtl" "$expected")
  else
    result=error
  fi
  show "$out/$name/sby.log" 'asserted in frame|failed assertion .* step|DONE'
  if [ "$result" = counterexample ]; then
    echo "FAIL (expected): fault $name breaks $expected in a trace from reset"
  else
    echo "FAIL: fault $name gave '$result' where a counterexample on $expected was expected, log $out/$name/sby.log"
    verdict=FAIL
  fi
done

echo "$verdict"
[ "$verdict" = PASS ]
