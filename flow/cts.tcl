source [file dirname [info script]]/pnr_setup.tcl

read_db $build_dir/stitch/$design.odb
set block [ord::get_db_block]
set reports [stage_dir cts]

# slow and fast corners
define_corners slow fast
source $platform/liberty_suppressions.tcl
# the newer fast rvt library has arcs that the slow one lacks, one warning each
suppress_message STA 1111
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
read_sdc $sdc
set_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_SL HB*_SL INV*_SL}

proc point {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [point $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc nearest {points pin} {
  lassign [point $pin] x y
  set best ""
  set best_distance inf
  dict for {key location} $points {
    lassign $location px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc input_of {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] || [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return $pin
    }
  }
}

proc output_of {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc loads_of {object} {
  if {[sta::object_type $object] eq "Pin"} {
    set object [get_nets -of_objects $object]
  }
  return [get_pins -of_objects $object -filter "direction == input"]
}

proc is_gate {pin} {
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

# halves a group of clock pins across its longer side until each part has at most size pins and spans at most
# span um (width plus height), cutting by pin count so that the parts come out nearly equal
proc cluster {pins size span} {
  set points [lmap pin $pins {concat [list $pin] [point $pin]}]
  set xs [lmap entry $points {lindex $entry 1}]
  set ys [lmap entry $points {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {max(int(ceil([llength $pins] / double($size))), 1)}]
  if {$parts == 1 && ($width + $height <= $span || [llength $pins] == 1)} {
    return [list $pins]
  }
  set parts [expr {max($parts, 2)}]
  set order [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {int(round([llength $pins] * ($parts / 2) / double($parts)))}]
  set low [lmap entry [lrange $order 0 $cut-1] {lindex $entry 0}]
  set high [lmap entry [lrange $order $cut end] {lindex $entry 0}]
  return [concat [cluster $low $size $span] [cluster $high $size $span]]
}

# tree cells
# the tree takes slvt cells, which gives about 35 ps less insertion delay than lvt at the slow corner for under
# one percent of the cells
set leaf_size 24
set leaf_span 20.0
set leaf_cell BUFx8_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set quadrant_cell BUFx16f_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL
set half_cell BUFx16f_ASAP7_75t_SL
set macro_cell BUFx16f_ASAP7_75t_SL
# gate and balance cells by number of leaves, from one up
set gate_cells {ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5 ICGx5 ICGx5 ICGx6p67DC ICGx6p67DC ICGx6p67DC ICGx8DC}
set balance_cells {BUFx2 BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx5 BUFx5 BUFx6f BUFx6f BUFx6f BUFx8}

# a gate whose bank needs more leaves than this drives branch buffers of up to eight leaves each and hangs from
# the quadrant net, so that its registers stay as many stages from the root as the others
set branch_limit 16
set branch_size 8
set branch_cell BUFx16f_ASAP7_75t_SL
set branch_gate_cell ICGx8DC_ASAP7_75t_SL

proc quadrant_of {tap} {
  return [expr {($tap % 4) / 2 + 2 * ($tap / 8)}]
}

proc by_load {cells leaves} {
  return [lindex $cells [expr {min($leaves, [llength $cells]) - 1}]]_ASAP7_75t_SL
}

# buffer and net names are built from gate net names, whose brackets the netlist and SPEF writers escape
# differently, so they are replaced
proc plain_name {name} {
  return [string map {\\ {} [ _ ] _} $name]
}

proc add_leaves {pins name} {
  global leaf_size leaf_span leaf_cell
  set inputs {}
  foreach group [cluster $pins $leaf_size $leaf_span] {
    set buffer [insert_buffer -buffer_cell $leaf_cell -load_pins $group -location [centroid $group] \
      -buffer_name ${name}_leaf -net_name ${name}_leaf_net]
    lappend inputs [input_of $buffer]
  }
  return $inputs
}

# macro clock pins off the tree
set macro_clock_pins {}
foreach pin [loads_of [get_nets clk]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
    lappend macro_clock_pins [get_full_name $pin]
    [sta::sta_to_db_pin $pin] disconnect
  }
}

# bank gates off the tree
# a gate that clocks a macro pin hangs from an early tap beside its macro instead of sitting under a tap, so
# that the macro keeps its early clock
set macro_gate_pins {}
foreach pin [loads_of [get_nets clk]] {
  if {[is_gate $pin]} {
    set loads [loads_of [output_of [get_cells -of_objects $pin]]]
    if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] ref_name] eq "fakeregfile_128x64"} {
      lappend macro_gate_pins [get_full_name $pin]
      [sta::sta_to_db_pin $pin] disconnect
    }
  }
}

# gates to their banks
foreach pin [concat [loads_of [get_nets clk]] [loads_of [get_nets pclk]]] {
  if {[is_gate $pin]} {
    set gate [get_cells -of_objects $pin]
    lassign [centroid [loads_of [output_of $gate]]] x y
    [sta::sta_to_db_inst $gate] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}
detailed_placement

# taps
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    dict set taps [expr {4 * $row + $column}] [list [expr {$width * (2 * $column + 1) / 8.0}] [expr {$height * (2 * $row + 1) / 8.0}]]
  }
}

# leaves under every gate
# the free registers of each tap get a balance buffer in place of a gate, so that they sit as many stages from
# the root as the gated ones
set tap_loads {}
set quadrant_gates {}
set free {}
foreach pin [loads_of [get_nets clk]] {
  set tap [nearest $taps $pin]
  if {[is_gate $pin]} {
    set gate [get_cells -of_objects $pin]
    set name [plain_name [get_name [get_nets -of_objects [output_of $gate]]]]
    set leaves [add_leaves [loads_of [output_of $gate]] $name]
    if {[llength $leaves] > $branch_limit} {
      foreach group [cluster $leaves $branch_size 1e6] {
        insert_buffer -buffer_cell $branch_cell -load_pins $group -location [centroid $group] \
          -buffer_name ${name}_branch -net_name ${name}_branch_net
      }
      dict lappend quadrant_gates [quadrant_of $tap] $pin
      [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $branch_gate_cell]
    } else {
      dict lappend tap_loads $tap $pin
      [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster [by_load $gate_cells [llength $leaves]]]
    }
  } else {
    dict lappend free $tap $pin
  }
}
dict for {tap pins} $free {
  set leaves [add_leaves $pins clk_tap$tap]
  set buffer [insert_buffer -buffer_cell [by_load $balance_cells [llength $leaves]] -load_pins $leaves \
    -location [centroid $leaves] -buffer_name clk_balance$tap -net_name clk_balance${tap}_net]
  dict lappend tap_loads $tap [input_of $buffer]
}

# h tree from the die centre
set tap_buffers {}
set quadrant_loads {}
dict for {tap pins} $tap_loads {
  set buffer [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [dict get $taps $tap] \
    -buffer_name clk_tap$tap -net_name clk_tap${tap}_net]
  dict set tap_buffers $tap $buffer
  dict lappend quadrant_loads [quadrant_of $tap] [input_of $buffer]
}
# A quadrant with branch gates has up to seven loads, and one net over all of them reached 88 ps of slew at the
# far taps, so the loads of a quadrant are split into groups of at most four, each with a buffer of its own.
set quadrant_size 4
set quadrant_buffers {}
dict for {quadrant pins} $quadrant_loads {
  if {[dict exists $quadrant_gates $quadrant]} {
    lappend pins {*}[dict get $quadrant_gates $quadrant]
  }
  set part 0
  foreach group [cluster $pins $quadrant_size 1e6] {
    dict set quadrant_buffers $quadrant.$part [insert_buffer -buffer_cell $quadrant_cell -load_pins $group \
      -location [centroid $group] -buffer_name clk_quadrant${quadrant}_$part -net_name clk_quadrant${quadrant}_${part}_net]
    incr part
  }
}

# trunk
# the root at the clk pin drives the trunk to the die centre, where one buffer feeds each half of the h; a
# single net from the root across the whole h left 111 ps of slew at the quadrant inputs
set half_buffers {}
foreach {side pattern offset} {west {[02].*} -1.0 east {[13].*} 1.0} {
  set pins [lmap buffer [dict values [dict filter $quadrant_buffers key $pattern]] {input_of $buffer}]
  lappend half_buffers [insert_buffer -buffer_cell $half_cell -load_pins $pins \
    -location [list [expr {$width / 2.0 + $offset}] [expr {$height / 2.0}]] -buffer_name clk_$side -net_name clk_${side}_net]
}

# bank gates
# ICGx1 on the 25 fF macro pin rises in about 150 ps with near 300 ps of slew, so each gate is an x5 beside its
# pin. Each pair's gates hang from a buffer of their own, and both pair buffers from a feed buffer at the die
# centre on the root net, beside the half buffers. A feed at the clk pin loaded the port and left 98 ps of slew
# at the far end of its net, and the half nets themselves reach the south edge too late.
set macro_gate_cell ICGx5_ASAP7_75t_SL
set bank_inputs {}
if {[llength $macro_gate_pins] > 0} {
  set clk_net [sta::sta_to_db_net [get_nets clk]]
  foreach name $macro_gate_pins {
    set pin [get_pins $name]
    set gate [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $gate]
    $inst swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    lassign [point [loads_of [output_of $gate]]] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    [sta::sta_to_db_pin $pin] connect $clk_net
  }
  set pair_inputs {}
  foreach group [cluster [lmap name $macro_gate_pins {get_pins $name}] 4 1e6] {
    lappend pair_inputs [input_of [insert_buffer -buffer_cell $tap_cell -load_pins $group -location [centroid $group] \
      -buffer_name clk_bank -net_name clk_bank_net]]
  }
  lappend bank_inputs [input_of [insert_buffer -buffer_cell $half_cell -load_pins $pair_inputs \
    -location [list [expr {$width / 2.0}] [expr {$height / 2.0 - 3.0}]] -buffer_name clk_bank_feed -net_name clk_bank_feed_net]]
}

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell $root_cell -load_pins [concat [lmap buffer $half_buffers {input_of $buffer}] $bank_inputs] \
  -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 1.5}]] -buffer_name clk_root -net_name clk_root_net

# pclk tree
set pclk_loads {}
set pclk_free {}
foreach pin [loads_of [get_nets pclk]] {
  if {[is_gate $pin]} {
    set gate [get_cells -of_objects $pin]
    set leaves [add_leaves [loads_of [output_of $gate]] [plain_name [get_name [get_nets -of_objects [output_of $gate]]]]]
    [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster [by_load $gate_cells [llength $leaves]]]
    lappend pclk_loads $pin
  } else {
    lappend pclk_free $pin
  }
}
set leaves [add_leaves $pclk_free pclk]
set buffer [insert_buffer -buffer_cell [by_load $balance_cells [llength $leaves]] -load_pins $leaves \
  -location [centroid $leaves] -buffer_name pclk_balance -net_name pclk_balance_net]
lappend pclk_loads [input_of $buffer]
lassign [[$block findBTerm pclk] getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell $tap_cell -load_pins $pclk_loads \
  -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 1.5}]] -buffer_name pclk_root -net_name pclk_root_net

# macro clocks
# each macro gets a buffer of its own on the quadrant net, two stages ahead of the registers, which brings its
# clock pins about 45 ps before the mean register arrival at the slow corner for their 50 ps input hold
set quadrant_points [dict map {quadrant buffer} $quadrant_buffers {point [input_of $buffer]}]
set macros {}
foreach name $macro_clock_pins {
  dict lappend macros [file dirname $name] [get_pins $name]
}
set bank 0
foreach macro [lsort [dict keys $macros]] {
  set pins [dict get $macros $macro]
  set quadrant [nearest $quadrant_points [lindex $pins 0]]
  set net [sta::sta_to_db_net [get_nets -of_objects [output_of [dict get $quadrant_buffers $quadrant]]]]
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $net
  }
  insert_buffer -buffer_cell $macro_cell -load_pins $pins -location [centroid $pins] \
    -buffer_name clk_macro$bank -net_name clk_macro${bank}_net
  incr bank
}
detailed_placement

# propagated clocks
# parasitics are estimated only after the sdc is read again, because nets made or resized since the last
# estimate time as if they had no wire
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# chains again from the tree's arrivals (the low-power revision)
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "arrival"} {
  source [file dirname [info script]]/scan_order.tcl
}

tee -file $reports/tree.rpt -quiet {report_clock_skew -setup -scenes slow -digits 1}
tee -file $reports/tree.rpt -append -quiet {report_clock_skew -hold -scenes fast -digits 1}

# timing repair
# a layout with its own repair stages after the tree sets CTS_REPAIR_TIMING to 0
repair_design
if {![info exists ::env(CTS_REPAIR_TIMING)] || $::env(CTS_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
}

# legalization
detailed_placement
tee -file $reports/placement.rpt -quiet {check_placement -verbose}
estimate_parasitics -placement
write_db $reports/$design.odb

# timing by corner
tee -file $reports/timing.rpt -quiet {report_tns -digits 1}
foreach corner {slow fast} {
  foreach check {max min} {
    tee -file $reports/timing.rpt -append -quiet [list puts "$corner corner, path delay $check"]
    tee -file $reports/timing.rpt -append -quiet [list report_checks -path_delay $check -scenes $corner -format slack_only -digits 1]
  }
}
tee -file $reports/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -file $reports/timing.rpt -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1}
