source [file dirname [info script]]/pnr_setup.tcl

# release 1.0's final database; build_dir is the ECO's own folder
set start_db $::env(ECO_START)
read_db $start_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports [stage_dir eco]

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
read_sdc $sdc
set_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_SL HB*_SL INV*_SL}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre_of {object} {
  global units
  set box [$object getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $units}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $units}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the global router takes the routed start as its reference, and reroutes only what changes after this
global_route -start_incremental

# cells of the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# lock detector of release 1.0
set detector u_loop_filter
set lock_flop [find_instance $detector.lock_reg]
set acquired_flop [find_instance $detector.lock_acquired_reg]
set inside_flop [find_instance $detector.phase_inside_reg]
set count_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_flops [find_instance "$detector.inside_count\\\[$bit\\\]_reg"]
}
set count_clock [pin_net [lindex $count_flops 0] CLK]
set scan_enable [pin_net [lindex $count_flops 0] SE]

# new cells and nets, all of them recorded for placement and routing
# a cell's name never equals a net's, since the spef name map would not tell them apart
set new_cells {}
proc add_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
proc add_cell {name master_name target connections} {
  global block new_cells targets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if {[string match "eco1_*" $net]} {
      set net [add_net $net]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  dict set targets $name $target
  return $inst
}

# a phase inside that finds the inside count at 255 steps the extension count, and any other phase or a
# core reset clears it. The inside count's next value is 0 exactly on an outside phase or in reset, so
# its d pins give the step enable without the reset net.
set count_target [centre_of [lindex $count_flops 3]]
set lock_target [centre_of $lock_flop]
set acquired_target [centre_of $acquired_flop]

for {set bit 0} {$bit < 12} {incr bit} {
  add_cell "$detector.extension_count\\\[$bit\\\]_reg" SDFHx1_ASAP7_75t_L $count_target \
    [list CLK $count_clock SE $scan_enable D eco1_extension_next_$bit QN eco1_extension_qn_$bit]
  add_cell eco1_extension_${bit}_cell INVx1_ASAP7_75t_L $count_target \
    [list A eco1_extension_qn_$bit Y eco1_extension_$bit]
}

# terminal count
foreach group {0 1 2} {
  set first [expr {4 * $group}]
  set pins {}
  foreach pin {A B C D} bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    lappend pins $pin eco1_extension_qn_$bit
  }
  add_cell eco1_clear_bits_${group}_cell OR4x1_ASAP7_75t_L $count_target [concat $pins [list Y eco1_clear_bits_$group]]
}
add_cell eco1_done_cell NOR3x1_ASAP7_75t_L $count_target \
  {A eco1_clear_bits_0 B eco1_clear_bits_1 C eco1_clear_bits_2 Y eco1_done}
add_cell eco1_done_inverter_cell INVx1_ASAP7_75t_L $count_target {A eco1_done Y eco1_done_n}

# inside count at 255
foreach group {0 1} {
  set pins {}
  foreach pin {A B C D} flop [lrange $count_flops [expr {4 * $group}] [expr {4 * $group + 3}]] {
    lappend pins $pin [pin_net $flop QN]
  }
  add_cell eco1_inside_clear_${group}_cell OR4x1_ASAP7_75t_L $count_target [concat $pins [list Y eco1_inside_clear_$group]]
}
add_cell eco1_inside_full_cell NOR2x1_ASAP7_75t_L $count_target \
  {A eco1_inside_clear_0 B eco1_inside_clear_1 Y eco1_inside_full}

# increment
add_cell eco1_carry_0_cell AND2x2_ASAP7_75t_L $count_target {A eco1_inside_full B eco1_done_n Y eco1_carry_0}
for {set bit 1} {$bit < 12} {incr bit} {
  set below [expr {$bit - 1}]
  add_cell eco1_carry_${bit}_cell AND2x2_ASAP7_75t_L $count_target \
    [list A eco1_carry_$below B eco1_extension_$below Y eco1_carry_$bit]
}

# step enable from the inside count's next value
foreach group {0 1} {
  set pins {}
  foreach pin {A B C D} flop [lrange $count_flops [expr {4 * $group}] [expr {4 * $group + 3}]] {
    lappend pins $pin [pin_net $flop D]
  }
  add_cell eco1_count_next_${group}_cell OR4x1_ASAP7_75t_L $count_target [concat $pins [list Y eco1_count_next_$group]]
}
add_cell eco1_counting_cell OR2x2_ASAP7_75t_L $count_target {A eco1_count_next_0 B eco1_count_next_1 Y eco1_counting}

for {set bit 0} {$bit < 12} {incr bit} {
  add_cell eco1_toggle_${bit}_cell XOR2x1_ASAP7_75t_L $count_target \
    [list A eco1_extension_$bit B eco1_carry_$bit Y eco1_toggle_$bit]
  add_cell eco1_extension_next_${bit}_cell AND2x2_ASAP7_75t_L $count_target \
    [list A eco1_counting B eco1_toggle_$bit Y eco1_extension_next_$bit]
}

# lock: an inside phase with the extension count short of its end and lock low now keeps lock low,
# which leaves release 1.0's set and clear terms in place
set lock_next [pin_net $lock_flop D]
set inside_n [pin_net $inside_flop QN]
set lock_n [pin_net $lock_flop QN]
[$lock_flop findITerm D] disconnect
add_cell eco1_inside_cell INVx1_ASAP7_75t_L $lock_target [list A $inside_n Y eco1_inside]
add_cell eco1_set_allowed_cell NAND3x1_ASAP7_75t_L $lock_target \
  [list A eco1_inside B eco1_done_n C $lock_n Y eco1_set_allowed]
add_cell eco1_lock_next_cell AND2x2_ASAP7_75t_L $lock_target [list A $lock_next B eco1_set_allowed Y eco1_lock_next]
[$lock_flop findITerm D] connect [$block findNet eco1_lock_next]

# lock-acquired event
set acquired_next [pin_net $acquired_flop D]
[$acquired_flop findITerm D] disconnect
add_cell eco1_acquired_next_cell AND2x2_ASAP7_75t_L $acquired_target \
  [list A $acquired_next B eco1_done Y eco1_acquired_next]
[$acquired_flop findITerm D] connect [$block findNet eco1_acquired_next]

puts "eco: [llength $new_cells] cells added to the lock detector"

# placement
# every row of release 1.0 is filled, so fill gives way around each target, the new cells are legalized with
# every start cell locked, and the fill that no new cell covers goes back as it was
set fill_masters {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}

set cleared {}
foreach target [lsort -unique [dict values $targets]] {
  set area 0.0
  dict for {name cell_target} $targets {
    if {$cell_target eq $target} {
      set master [[$block findInst $name] getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
  }
  lassign $target x y
  set removed_area 0.0
  for {set half 2.0} {$removed_area < 3.0 * $area} {set half [expr {$half + 1.0}]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER" || [dict exists $cleared [$inst getName]]} {
        continue
      }
      lassign [centre_of $inst] fill_x fill_y
      if {abs($fill_x - $x) <= $half && abs($fill_y - $y) <= $half} {
        set box [$inst getBBox]
        set removed_area [expr {$removed_area + [$box getDX] * [$box getDY] / double($units * $units)}]
        dict set cleared [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
      }
    }
  }
  puts [format "eco: %.1f um2 of fill cleared for %.1f um2 of cells at (%.1f, %.1f)" $removed_area $area $x $y]
}

foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}
set restored 0
dict for {name record} $cleared {
  lassign $record master_name location orient
  set fill [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $fill setOrient $orient
  $fill setLocation {*}$location
  $fill setPlacementStatus PLACED
  set covered 0
  foreach inst $new_cells {
    if {[overlaps [$fill getBBox] [$inst getBBox]]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $fill
  } else {
    incr restored
  }
}

# the placer reads the database again here, since its site map predates the fill put back
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILL_ $fill_masters
puts "eco: [expr {[dict size $cleared] - $restored}] fill cells removed under the new cells, $restored put back"

# scan
# the extension flops join the clk chain at the link into the nearest chain flop, in the order of a short
# path from that link's source
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set extension_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend extension_flops $inst
  }
}
set centre_x 0.0
set centre_y 0.0
foreach inst $extension_flops {
  lassign [centre_of $inst] x y
  set centre_x [expr {$centre_x + $x / [llength $extension_flops]}]
  set centre_y [expr {$centre_y + $y / [llength $extension_flops]}]
}
set nearest ""
set best 1e9
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best && [clock_port [pin_net $inst CLK]] eq "clk"} {
    set best $distance
    set nearest $inst
  }
}
set link [pin_net $nearest SI]
set source [driver_of $link]
lassign [centre_of [expr {$source eq "" ? $nearest : [$source getInst]}]] x y
set remaining $extension_flops
set order {}
while {[llength $remaining] > 0} {
  set best 1e9
  foreach inst $remaining {
    lassign [centre_of $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set next $inst
    }
  }
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  lassign [centre_of $next] x y
}
[$nearest findITerm SI] disconnect
set net $link
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [pin_net $inst QN]
}
[$nearest findITerm SI] connect $net
puts "eco: extension flops spliced ahead of [$nearest getName], [format %.1f $best] um away"

# chain list, traced from each scan_in port through buffers to scan_out
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [pin_net $inst Y]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [pin_net $inst Y] $port]} {
        return 1
      }
    }
  }
  return 0
}
proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set report [open $reports/chains.rpt w]
puts $report [format "%-5s %-5s %6s %9s  %-48s %s" chain clock length "wire um" "first flop" "last flop"]
for {set k 0} {$k < 8} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  set output [$block findBTerm "scan_out\[$k\]"]
  set flops {}
  set loads [scan_loads [$input getNet]]
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    if {[lsearch -exact $flops $inst] >= 0} {
      error "scan chain $k loops at [$inst getName]"
    }
    lappend flops $inst
    set loads [scan_loads [pin_net $inst QN]]
  }
  if {[llength $loads] != 0 || ![reaches_port [pin_net [lindex $flops end] QN] "scan_out\[$k\]"]} {
    error "scan chain $k does not run from scan_in to scan_out: [llength $loads] scan inputs after [[lindex $flops end] getName]"
  }
  set wire [distance $input [lindex $flops 0]]
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    set wire [expr {$wire + [distance $a $b]}]
  }
  set wire [expr {$wire + [distance [lindex $flops end] $output]}]
  puts $report [format "%-5d %-5s %6d %9.1f  %-48s %s" $k [clock_port [pin_net [lindex $flops 0] CLK]] \
    [llength $flops] $wire [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# routing
# every net with a new or lost pin loses its wires and is routed again, and no other
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict set touched [$link getName] 1
dict set touched [$lock_next getName] 1
dict set touched [$acquired_next getName] 1
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets routed, $rerouted of them rerouted"
global_route -end_incremental -congestion_report_file $reports/overflow.rpt
global_connect
tee -file $reports/placement.rpt -quiet {check_placement -verbose}

detailed_route -output_drc $reports/drc.rpt -verbose 1
tee -file $reports/antenna.rpt -quiet {check_antennas -report_file $reports/antenna_nets.rpt}
global_connect
write_db $reports/$design.odb

# figures against the start
set added 0
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill_added
    } else {
      incr added
    }
  }
}
puts "eco: $added logic cells and $fill_added fill cells added"

# parasitics and timing, after the database is written because extraction drops the router's patches
foreach {layer resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/$design.spef
}
tee -file $reports/timing.rpt -quiet {report_tns}
tee -file $reports/timing.rpt -append -quiet {report_worst_slack -max}
tee -file $reports/timing.rpt -append -quiet {report_worst_slack -min}
tee -file $reports/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
# paths through the new cells
set new_nets [get_nets eco1_*]
tee -file $reports/new_paths.rpt -quiet [list report_checks -through $new_nets -path_delay max -corner slow]
tee -file $reports/new_paths.rpt -append -quiet [list report_checks -through $new_nets -path_delay min -corner fast]
tee -file $reports/new_paths.rpt -append -quiet [list report_checks -through $new_nets -path_delay min -corner slow]
