#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A step's output goes to its log and its verdict to a file of its own, so that steps can run in lanes beside
# each other. A lane that calls make gives its own scratch suffix (NEW), since the lanes check shared settings
# and checksum files at the same time.
step() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo PASS > "$logs/$name.result"
  else
    echo FAIL > "$logs/$name.result"
  fi
}

# a function run (bench, coverage and mutants) passes as a partial sign-off, since --only is no sign-off
function_run() {
  local configuration=$1 jobs=$2 out=$3 output
  output=$(signoff run "signoff/$configuration.toml" -j "$jobs" --only lock,design,bench,mutants,coverage \
    --out "$out" 2>&1)
  printf '%s\n' "$output"
  grep -q "SIGNOFF PARTIAL" <<< "$output"
}

cases_current() {
  python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases
}

# The cases and release 1.1's source come first, since every lane reads the cases and the grade's netlist is
# release 1.1's.
step cases cases_current
step eco_source make eco-source NEW=ci.new

# release 1.0's and release 1.1's function runs
(step function function_run cowslip_tr 3 build/signoff/ci.function) &
lanes=($!)
(step eco_function function_run cowslip_tr_eco1 3 build/signoff/ci.eco_function) &
lanes+=($!)

# the 1.2 GHz grade: its bench at 834 ps, and the early checks on its synthesized netlist
(
  step grade_source make grade-source NEW=ci_grade.new
  (step grade_function function_run cowslip_tr_1200 3 build/signoff/ci.grade_function) &
  step grade_early make grade-early THREADS=2 NEW=ci_grade.new
  wait
) &
lanes+=($!)

# the low-power revision: its bench at 834 ps with the bank clock check, and the early checks on its netlist
(
  step lp_source make lp-source NEW=ci_lp.new
  (step lp_function function_run cowslip_tr_1200_lp 3 build/signoff/ci.lp_function) &
  step lp_early make lp-early THREADS=2 NEW=ci_lp.new
  wait
) &
lanes+=($!)

# release 1.0's flow through placement, its placement and floorplan checks and the early sign-off
step place make place THREADS="$threads"
step placed env CHECK_ODB=build/cowslip_tr/place/cowslip_tr.odb \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/check_placed.tcl
step floorplan make check-floorplan THREADS="$threads"
step early signoff run signoff/cowslip_tr.toml -j "$threads" --early build/cowslip_tr/place/cowslip_tr.odb \
  --out build/signoff/ci.early

wait "${lanes[@]}"

# every step's verdict, in a fixed order; a step without a verdict failed
passed=0
failed=0
for name in cases eco_source function eco_function grade_source grade_function grade_early lp_source lp_function \
  lp_early place placed floorplan early; do
  echo "== $name"
  if [ "$(cat "$logs/$name.result" 2>/dev/null)" = PASS ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $logs/$name.log)"
    tail -15 "$logs/$name.log" 2>/dev/null || echo "no log"
    failed=$((failed + 1))
  fi
  case $name in
    *function) grep -E "^(PASS|FAIL) |figures:|note: survivor" "$logs/$name.log" || true ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
