#!/bin/bash
set -u

out=${FOURSTATE_DIR:-build/checks/fourstate}
mkdir -p "$out"

fail() {
  echo "FOURSTATE FAIL: $1"
  exit 1
}

# the clock gate has no model of our own, so it comes from the kit's cell library
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$cells" ] || fail "no cell model at $cells"
grep -q "^module ICGx1_ASAP7_75t_R " "$cells" || fail "$cells has no ICGx1_ASAP7_75t_R"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"

iverilog -g2012 -o "$out/fourstate.vvp" -s cowslip_tr_fourstate_tb -l "$cells" \
  tests/fourstate/cowslip_tr_fourstate_tb.sv tests/fourstate/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv $rtl > "$out/compile.log" 2>&1 \
  || { grep -i error "$out/compile.log" | head -20; fail "compilation, see $out/compile.log"; }

timeout 300 vvp -n "$out/fourstate.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '^FOURSTATE' "$out/simulation.log" | head -20

verdict=$(grep '^FOURSTATE \(PASS\|FAIL\)' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict (exit $status), see $out/simulation.log"
# an assertion in the design ($error) fails the run even where every output matched
errors=$(grep -c '^ERROR: ' "$out/simulation.log")
if [ "$errors" -gt 0 ]; then
  grep -m 3 -A1 '^ERROR: ' "$out/simulation.log"
  fail "$errors assertion errors in the design, see $out/simulation.log"
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "FOURSTATE PASS"* ]]
