yosys -import

set top cowslip_tr
set out $::env(SYNTH_DIR)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# abc reads no compressed liberty, so the LVT views are unpacked into the build
file mkdir $out/lib
set libs {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set lib $out/lib/asap7sc7p5t_$name.lib
  exec gzip -dc $nldm/asap7sc7p5t_$name.lib.gz > $lib
  lappend libs $lib
}
set seq_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib
set sram_lib $nldm/fakeregfile_128x64.lib
foreach lib [concat $libs $sram_lib] {
  read_liberty -lib $lib
}

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the xp and x1p cells crowd the pins
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*} {
  lappend dont_use -dont_use $cell
}

# design
# simulation assertions are not logic
read_slang --ignore-assertions -G DETECTOR_LANES=$::env(DETECTOR_LANES) --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# coarse
synth -flatten -top $top -run :fine

# fine
# sklansky carry trees gave the best slack for their area in the CORDIC, normalization and Horner stages
synth -top $top -run fine:check -noabc -extra-map +/choices/sklansky.v

# flip-flops
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic
# map for delay against 600 ps, which leaves room for clock to output, setup, derate and placed wires
# at 941 ps, then recover area below that target
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc {*}$liberty_args {*}$dont_use -D 600 -constr $out/abc.constr \
  -script "+strash;dch;map -D 600;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out/$top.area.rpt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
