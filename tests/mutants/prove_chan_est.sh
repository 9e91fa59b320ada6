#!/bin/bash
# ============================================================================
# prove_chan_est.sh  Equivalence proof of surviving mutant 17
# ============================================================================

# Usage: tests/mutants/prove_chan_est.sh [output folder], from the project root
set -u -o pipefail

out=${1:-build/mut/chan_est}
limit=${PROOF_SECONDS:-900}
mkdir -p "$out"

source_line='power <= power_sum_q + power_carry_q;'
read_flags='--compat vcs --ignore-timing --ignore-assertions'
units='rtl/flint_pkg.sv rtl/booth_sum.sv rtl/recip_divider.sv'
output_bits=84

# `power` is left out of the name matching, because its low bits differ by
# construction and nothing reads them. Its used bits are still proven
# through floor_input and every point downstream. From a start of zeros the
# two unmatched power registers hold the same value, which is the base case
# that equiv_induct leaves to the caller.
echo power > "$out/blacklist.txt"

# ============================================================================
# Mutated copies
# ============================================================================

# $1 case name, $2 mask ORed onto the sum, as the mutant forces bits of
# the $add output
mutate() {
  local copy="$out/$1/chan_est.sv"
  mkdir -p "$out/$1"
  if [ "$(grep -cF "$source_line" rtl/chan_est.sv)" != 1 ]; then
    echo "FAIL: $1: the mutated line is not found exactly once in rtl/chan_est.sv"
    return 1
  fi
  sed "s/$source_line/power <= (power_sum_q + power_carry_q) | $2;/" rtl/chan_est.sv > "$copy"
  if [ "$(diff rtl/chan_est.sv "$copy" | grep -c '^>')" != 1 ]; then
    echo "FAIL: $1: the copy differs from rtl/chan_est.sv in other than one line"
    return 1
  fi
}

# ============================================================================
# Yosys scripts
# ============================================================================

# $1 case name; reads the unit and its mutated copy as gold and gate
read_pair() {
  cat <<EOF
read_slang --top chan_est $read_flags $units rtl/chan_est.sv
hierarchy -top chan_est
proc
flatten
rename chan_est gold
design -stash gold
read_slang --top chan_est $read_flags $units $out/$1/chan_est.sv
hierarchy -top chan_est
proc
flatten
rename chan_est gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
EOF
}

# Matched points, simple then inductive, and every output bit behind one
equiv_script() {
  read_pair "$1"
  cat <<EOF
equiv_make -blacklist $out/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
select -assert-count $output_bits o:* %ci1 t:\$equiv %i
equiv_status -assert
EOF
}

# Outputs from a start of zeros for 24 cycles, long enough for a divisor
# change to reach the weights through the 13-cycle divider
bounded_script() {
  read_pair "$1"
  cat <<EOF
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 -set-init-zero -seq 24 -timeout 600 -show-outputs miter
EOF
}

# ============================================================================
# Runs
# ============================================================================

# $1 case name, $2 script kind; prints the verdict word
run() {
  local log="$out/$1/$2.log"
  "${2}_script" "$1" > "$out/$1/$2.ys"
  timeout $limit yosys -q -l "$log" -s "$out/$1/$2.ys" > /dev/null 2>&1
  local status=$?
  if [ $status = 124 ]; then
    echo timeout
  elif [ "$2" = equiv ] && [ $status = 0 ] && grep -q 'Of those cells [0-9]* are proven and 0 are unproven' "$log"; then
    echo proven
  elif [ "$2" = equiv ] && grep -q 'Found a total of [1-9][0-9]* unproven \$equiv cells' "$log"; then
    echo unproven
  elif [ "$2" = bounded ] && [ $status != 0 ] && grep -q 'SAT proof finished - model found: FAIL' "$log"; then
    echo counterexample
  else
    echo error
  fi
}

verdict=PASS

# Mutant 17 itself, bit 0 stuck at 1: must be proven
mutate bit0 "32'd1" || verdict=FAIL
result=$(run bit0 equiv)
grep -h 'Found [0-9]* \$equiv cells in\|Of those cells' "$out/bit0/equiv.log"
if [ "$result" = proven ]; then
  echo "PASS: mutant 17 (chan_est.sv:183, bit 0 of power stuck at 1) is equivalent to the unit"
else
  echo "FAIL: mutant 17 not proven equivalent ($result), log $out/bit0/equiv.log"
  verdict=FAIL
fi

# Expected fail: bit 9 stuck at 1, which the divisor reads
mutate bit9 "32'h200" || verdict=FAIL
result=$(run bit9 equiv)
grep -h 'Of those cells\|Found a total' "$out/bit9/equiv.log"
if [ "$result" = unproven ]; then
  echo "FAIL (expected): bit 9 of power stuck at 1 is not proven equivalent"
else
  echo "FAIL: the bit 9 mutation gave '$result' where an unproven proof was expected, log $out/bit9/equiv.log"
  verdict=FAIL
fi
result=$(run bit9 bounded)
grep -h 'SAT proof finished' "$out/bit9/bounded.log"
if [ "$result" = counterexample ]; then
  echo "FAIL (expected): bit 9 of power stuck at 1 changes the outputs within 24 cycles from zeros"
else
  echo "FAIL: no counterexample for the bit 9 mutation ($result), log $out/bit9/bounded.log"
  verdict=FAIL
fi

echo "$verdict"
[ "$verdict" = PASS ]
