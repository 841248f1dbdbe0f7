#!/bin/bash
set -u

odb=${STITCH_ODB:-build/cowslip_tr/stitch/cowslip_tr.odb}
chains=${STITCH_CHAINS:-$(dirname "$odb")/chains.rpt}
out=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
threads=${SCAN_SHIFT_THREADS:-4}
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.v "$out"/*.log "$out/netlist.tcl"

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -f "$odb" ] || fail "no stitched database at $odb"
[ -f "$chains" ] || fail "no chain list at $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* 2>/dev/null)
[ $(echo "$libs" | wc -w) -eq 15 ] || fail "expected the 15 slow cell libraries of the kit, found: $libs"

# netlist without the cells that have no signal pins, such as taps, which have no model
cat > "$out/netlist.tcl" <<EOF
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set signals 0
  foreach mterm [[\$inst getMaster] getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {\$signals == 0} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/cowslip_tr.v
EOF
openroad -no_init -no_splash -threads 1 -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1
[ -s "$out/cowslip_tr.v" ] || fail "no netlist written from $odb, see $out/netlist.log"

# cell models from the kit's liberty, every flavour
read_libs=$(for lib in $libs; do echo -n "read_liberty -ignore_miss_func $lib; "; done)
yosys -q -l "$out/models.log" -p "$read_libs write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "cell models, see $out/models.log"

# the tree builder sizes the clock gates, and every size and flavour has the function of the ICGx1 model
gates="$out/clock_gates.sv"
cp tests/scan/ICGx1_ASAP7_75t_L.sv "$gates"
for master in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "$out/cowslip_tr.v" | sort -u | grep -v '^ *ICGx1_ASAP7_75t_L $'); do
  sed "s/^module ICGx1_ASAP7_75t_L /module $master /" tests/scan/ICGx1_ASAP7_75t_L.sv >> "$gates"
done

# chain lengths
lengths=$(awk '$1 ~ /^[0-7]$/ { printf "+length%s=%s ", $1, $3 }' "$chains")
[ $(echo "$lengths" | wc -w) -eq 8 ] || fail "$chains does not list 8 chains"

# the run takes well under a second, so the c++ is built unoptimized, which more than halves the build
verilator --binary -j "$threads" --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module cowslip_tr_scan_tb --Mdir "$out/obj" -o scan_shift \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tests/scan/cowslip_tr_scan_tb.sv "$gates" tb/models/fakeregfile_128x64.sv \
  "$out/cells.v" "$out/cowslip_tr.v" > "$out/compile.log" 2>&1 \
  || { grep '%Error' "$out/compile.log" | head -20; fail "compilation, see $out/compile.log"; }

# random start state, so that the flush at the start of the pattern is seen to work
timeout 600 "$out/obj/scan_shift" $lengths +verilator+rand+reset+2 +verilator+seed+1 > "$out/simulation.log" 2>&1
status=$?
grep '^chain' "$out/simulation.log"

verdict=$(grep '^SCAN SHIFT \(PASS\|FAIL\)' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict (exit $status), see $out/simulation.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == "SCAN SHIFT PASS"* ]]
