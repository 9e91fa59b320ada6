#!/bin/bash
# ============================================================================
# prove_op_word.sh  Induction proof of the operation word invariant
# ============================================================================

# Usage: tests/mutants/prove_op_word.sh [output folder]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/mut/op_word}
limit=${PROOF_SECONDS:-600}
mkdir -p "$out"
out=$(cd "$out" && pwd)

read_flags='--compat vcs --ignore-timing'
units='flint_pkg bcjr_pkg apr_rx apr_store bcjr_bwd bcjr_core bcjr_ctrl bcjr_fetch bcjr_fwd
       bcjr_llr branch_cap branch_square bwd_store ext_tx fwd_store min_tree sram_256x32'
properties=12

# The base case runs past step 13, where the planted fault first shows in
# stage 6. The invariant itself is inductive in one step, because every
# stage is asserted.
depth=16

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
# with free inputs they are not what this job proves, and the count check
# makes sure that exactly the wrapper's assertions remain.
sby_file() {
  local sources=""
  for unit in $units; do
    sources="$sources $1/$unit.sv"
  done
  cat <<EOF
[options]
mode prove
depth $depth
timeout $limit

[engines]
smtbmc --keep-going yices

[script]
read_slang --top op_word_proof $read_flags $sources $root/models/fakeram7_256x32.sv $root/tests/mutants/op_word_props.sv
hierarchy -top op_word_proof
delete t:\$check a:src=*op_word_props.sv* %d
select -assert-count $properties t:\$check r:FLAVOR=assert %i
EOF
}

# ============================================================================
# Runs
# ============================================================================

# $1 case name, $2 RTL folder; prints the verdict word. A basecase failure
# carries its step, an induction failure does not.
run() {
  local log="$out/$1/sby.log"
  local failures="$out/$1/op_word/FAIL"
  mkdir -p "$out/$1"
  sby_file "$2" > "$out/$1/op_word.sby"
  (cd "$out/$1" && timeout $((limit + 60)) sby -f op_word.sby > sby.log 2>&1)
  local status=$?
  if [ $status = 124 ] || grep -q 'DONE (TIMEOUT' "$log"; then
    echo timeout
  elif [ $status = 0 ] && grep -q 'successful proof by k-induction' "$log" && grep -q 'DONE (PASS, rc=0)' "$log"; then
    echo proven
  elif grep -q 'DONE (FAIL' "$log" &&
       grep -Eq 'failed assertion op_word_proof\.forward_op6 at .* step [0-9]+' "$failures" &&
       grep -Eq 'failed assertion op_word_proof\.partner_read at .* step [0-9]+' "$failures"; then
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

# Frozen RTL: every stage proven for all inputs from reset
result=$(run rtl "$root/rtl")
show "$out/rtl/sby.log" 'summary: (engine|successful)|DONE'
if [ "$result" = proven ]; then
  echo "PASS: busy second-half operation words are valid in every stage, so mutant 92 (bcjr_fwd.sv:151) is not reachable"
else
  echo "FAIL: the operation word invariant is not proven ($result), log $out/rtl/sby.log"
  verdict=FAIL
fi

# Expected fail: prefetch words marked as second half
fault=prefetch_second_half
if fault_copy $fault; then
  result=$(run $fault "$out/$fault/rtl")
else
  result=error
fi
show "$out/$fault/op_word/FAIL" 'failed assertion op_word_proof\.(forward_op6|partner_read) .* step'
show "$out/$fault/sby.log" 'DONE'
if [ "$result" = counterexample ]; then
  echo "FAIL (expected): fault $fault gives a busy second-half word without valid in stage 6 and a changed partner_rd_en"
else
  echo "FAIL: fault $fault gave '$result' where a counterexample from reset was expected, log $out/$fault/sby.log"
  verdict=FAIL
fi

echo "$verdict"
[ "$verdict" = PASS ]
