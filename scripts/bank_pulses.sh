#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

level=build/cowslip_tr_1200_lp
signoff_dir=${BANK_PULSES_SIGNOFF:-build/signoff/lp.function}
fault=${BANK_PULSES_FAULT:-}
simulator_args=${BANK_PULSES_SIM_ARGS:-}
if [ -n "$fault" ]; then
  out=build/bank_pulses/$(basename "$fault" .patch)
else
  out=build/bank_pulses/workload
fi

fail() {
  echo "BANK PULSES FAIL: $1"
  exit 1
}

[ -f "$level/design.json" ] || fail "no $level/design.json, run make lp-source"
[ -d "$level/source" ] || fail "no patched sources in $level/source, run make lp-source"
[ -f "$signoff_dir/bench/models.sv" ] || fail "no cell models from sign-off in $signoff_dir/bench"
[ -f "$signoff_dir/design/probe.sv" ] || fail "no sign-off probe in $signoff_dir/design"
[ -z "$fault" ] || [ -f "$fault" ] || fail "no fault patch at $fault"

# measurement copy
rm -rf "$out"
mkdir -p "$out"
cp -r "$level/source" "$out/source"
cp "$signoff_dir/bench/models.sv" "$signoff_dir/design/probe.sv" "$out/"
if [ -n "$fault" ]; then
  (cd "$out/source" && patch -p1 --batch < "$root/$fault") > "$out/patch.log" 2>&1 \
    || fail "$fault does not apply, see $out/patch.log"
fi
(cd "$out/source" && patch -p1 --batch < "$root/tests/bank_pulses.patch") >> "$out/patch.log" 2>&1 \
  || fail "tests/bank_pulses.patch does not apply, see $out/patch.log"

# files, top, workload plusargs and clk period as sign-off takes them, moved to the copy
settings=$(python3 - "$level" "$root/$out/source" <<'EOF'
import json, sys
level, copy = sys.argv[1], sys.argv[2]
design = json.load(open(level + "/design.json"))
moved = lambda text: text.replace(level + "/source", copy)
bench = design["bench"]
workload = [p for p in bench["plusargs"] if p.split()[0] == "+test=workload"]
print(" ".join(moved(f) for f in design["files"]))
print(" ".join(moved(f) for f in bench["files"]))
print(bench["top"])
print(moved(workload[0]) if len(workload) == 1 else "")
print(design["clocks"][0]["period_ns"])
EOF
) || fail "$level/design.json unreadable"
rtl=$(sed -n 1p <<< "$settings")
bench_files=$(sed -n 2p <<< "$settings")
top=$(sed -n 3p <<< "$settings")
plusargs=$(sed -n 4p <<< "$settings")
period=$(sed -n 5p <<< "$settings")
[ -n "$plusargs" ] || fail "design.json has no single workload run"

# bench build, the options of sign-off's bench build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$root/$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I"$root/$out/source/tb" -I"$root/$out/source/rtl" -I"$root" \
  "$root/$out/models.sv" $rtl $bench_files "$root/$out/probe.sv" > "$out/build.log" 2>&1 \
  || { grep '%Error' "$out/build.log" | head -20; fail "verilation, see $out/build.log"; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { grep -i 'error' "$out/compile.log" | head -20; fail "compilation, see $out/compile.log"; }

# workload run, from the project root with the period last, as sign-off runs it
started=$EPOCHREALTIME
arguments="+verilator+seed+1 $simulator_args $plusargs +period_ns=$period"
timeout 600 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" $arguments > "$out/workload.log" 2>&1
status=$?
seconds=$(awk -v start="$started" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
echo "workload run: $(echo $arguments), exit $status, $seconds s"

# table, from the first edge after the reset release, then over the whole run
report=$(awk '
  /^bank_pulses / {
    bank = $2
    sub(/.*g_bank\[/, "", bank)
    sub(/\].*/, "", bank)
    for (i = 4; i <= NF; i++) {
      split($i, pair, "=")
      count[bank, $3, pair[1]] = pair[2]
    }
  }
  END {
    split("pulses enabled cycles run_pulses run_enabled run_cycles", keys, " ")
    printf "%-4s %-4s %8s %8s %8s %11s %11s %11s\n", "bank", "pin", "pulses", "enabled", "cycles", "run_pulses", "run_enabled", "run_cycles"
    for (bank = 0; bank < 4; bank++) {
      for (p = 1; p <= 2; p++) {
        pin = p == 1 ? "wclk" : "rclk"
        line = sprintf("%-4s %-4s", bank, pin)
        missing = ""
        for (k = 1; k <= 6; k++) {
          value = count[bank, pin, keys[k]]
          if (value !~ /^[0-9]+$/) {
            missing = missing " " keys[k]
            value = "-"
          }
          line = line sprintf(k <= 3 ? " %8s" : " %11s", value)
        }
        print line
        if (missing != "") {
          print "!bank " bank " " pin " has no count of" missing
        } else if (count[bank, pin, "pulses"] != count[bank, pin, "enabled"]) {
          print "!bank " bank " " pin " pulses " count[bank, pin, "pulses"] " times in " count[bank, pin, "enabled"] " enabled cycles"
        }
      }
    }
    print "clk cycles with rst_n low: " (count[0, "wclk", "reset_cycles"] == "" ? "-" : count[0, "wclk", "reset_cycles"])
  }' "$out/workload.log")
grep -v '^!' <<< "$report"
problems=$(grep '^!' <<< "$report" | cut -c2-)
[ -z "$problems" ] || echo "$problems"

# verdict of the bench, ignoring what the simulator, the sign-off probe and the counters print after it
last=$(grep -v '^- \|^$\|^SIGNOFF \|^bank_pulses ' "$out/workload.log" | tail -1)
grep -m 5 '%Error\|^ERROR\|BENCH FAIL' "$out/workload.log"
[ $status -eq 0 ] || fail "the workload run exited with $status, see $out/workload.log"
[ "$last" = "BENCH PASS" ] || fail "the workload run did not end with BENCH PASS, see $out/workload.log"
! grep -q 'BENCH FAIL\|%Error' "$out/workload.log" || fail "the workload run reports an error, see $out/workload.log"
[ -z "$problems" ] || fail "$(wc -l <<< "$problems") pin counts are missing or differ"
echo "BANK PULSES PASS"
