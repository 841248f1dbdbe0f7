#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $logs/$name.log)"
    tail -15 "$logs/$name.log"
    failed=$((failed + 1))
  fi
}

cases_current() {
  python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases
}


# the benches and mutants of both releases run beside the flow
signoff run signoff/cowslip_tr.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci.function \
  > "$logs/function.log" 2>&1 &
function_job=$!
step eco_source make eco-source
signoff run signoff/cowslip_tr_eco1.toml -j 3 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci.eco_function > "$logs/eco_function.log" 2>&1 &
eco_function_job=$!

step cases cases_current
step place make place THREADS="$threads"
step placed env CHECK_ODB=build/cowslip_tr/place/cowslip_tr.odb \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/check_placed.tcl
step floorplan make check-floorplan THREADS="$threads"
step early signoff run signoff/cowslip_tr.toml -j "$threads" --early build/cowslip_tr/place/cowslip_tr.odb \
  --out build/signoff/ci.early

# a function run passes as a partial sign-off, since --only is no sign-off
function_result() {
  local name=$1 job=$2
  echo "== $name"
  if wait "$job" && grep -q "SIGNOFF PARTIAL" "$logs/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    tail -20 "$logs/$name.log"
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL) |figures:|note: survivor" "$logs/$name.log" || true
}

# the 1.2 GHz grade: its bench at 834 ps, and the early checks on its synthesized netlist
step grade_source make grade-source
signoff run signoff/cowslip_tr_1200.toml -j 4 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci.grade_function > "$logs/grade_function.log" 2>&1 &
grade_function_job=$!
step grade_early make grade-early THREADS=4

# the low-power revision: its bench at 834 ps with the bank clock check, and the early checks on its netlist
step lp_source make lp-source
signoff run signoff/cowslip_tr_1200_lp.toml -j 3 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci.lp_function > "$logs/lp_function.log" 2>&1 &
lp_function_job=$!
step lp_early make lp-early THREADS=4

function_result function "$function_job"
function_result eco_function "$eco_function_job"
function_result grade_function "$grade_function_job"
function_result lp_function "$lp_function_job"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
