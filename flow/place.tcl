source [file dirname [info script]]/pnr_setup.tcl

read_db $build_dir/pdn/$design.odb
set block [ord::get_db_block]
read_slow_libraries
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
read_sdc $sdc
set_routing
set reports [stage_dir place]

# slvt buffers would spend the slvt share on wire repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_SL HB*_SL INV*_SL}

# ports and ties
buffer_ports -inputs -outputs
foreach type {CORE_TIEHIGH CORE_TIELOW} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq $type} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    repair_tie_fanout -separation 1.0 [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]]
  }
}

# global placement
set density [expr {[gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1] + 0.05}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# The 1.2 GHz grade's placement pulls some port buffers away from their pins, and its timing views follow a long
# wire between buffer and pin only in part, so the grade moves each port buffer to its pin before legalization.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved port buffers moved to their pins"
}
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
optimize_mirroring

# port and repair buffers join the grid
global_connect
tee -file $reports/placement.rpt -quiet {check_placement -verbose}

# congestion
tee -file $reports/congestion.rpt -quiet {global_route -allow_congestion -verbose}
estimate_parasitics -global_routing

write_db $reports/$design.odb

# timing at the slow corner
tee -file $reports/timing.rpt -quiet {report_tns}
tee -file $reports/timing.rpt -append -quiet {report_wns}
tee -file $reports/timing.rpt -append -quiet {report_worst_slack -max}
tee -file $reports/timing.rpt -append -quiet {report_worst_slack -min}
tee -file $reports/timing.rpt -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}

# endpoints are grouped by register or port name without bit, lane and part indices, which gives one group a stage
set stages {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  if {[sta::object_type $pin] eq "Port"} {
    set name "port [get_full_name $pin]"
  } else {
    set name [get_full_name [get_cells -of_objects $pin]]
  }
  regsub -all {\\?\[[0-9]+\\?\]} $name {} stage
  regsub {_reg$} $stage {} stage
  if {![dict exists $stages $stage] || $slack < [dict get $stages $stage]} {
    dict set stages $stage $slack
  }
}
set report [open $reports/stages.rpt w]
puts $report [format "%-48s %10s" "register group" "slack (ps)"]
foreach {stage slack} [lsort -stride 2 -index 1 -real $stages] {
  puts $report [format "%-48s %10.1f" $stage $slack]
}
close $report

# area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $reports/area.rpt w]
puts $report [format "instances         %10d" [llength [$block getInsts]]]
puts $report [format "cell area         %10.1f um2 (taps included)" $cell_area]
puts $report [format "macro area        %10.1f um2" $macro_area]
puts $report [format "core area         %10.1f um2" $core_area]
puts $report [format "utilization       %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "placement density %10.3f" $density]
close $report

# static drop
# the platform gives m8 and m9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.0001
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.0001
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
tee -file $reports/ir.rpt -quiet {report_power}
tee -file $reports/ir.rpt -append -quiet {analyze_power_grid -net VDD}
tee -file $reports/ir.rpt -append -quiet {analyze_power_grid -net VSS}
