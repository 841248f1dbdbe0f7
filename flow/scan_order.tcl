# The chains were stitched by location before the tree. A step into a flop whose clock comes later than its
# source's needs hold buffers in shift mode, and so does a step between tree branches, whose paths below the
# common point take the 5% derate each way. Each clk chain is therefore ordered again from the fast corner's
# arrivals along the tree. A chain keeps its flops, its first and last flop, and its wire within the growth
# below; only scan nets change.
set scan_order_dir [file dirname [info script]]
# steps inside a leaf differ by wire alone and are left free
set scan_allowance 2.0
set scan_growth 0.10

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# scan inputs that a net reaches through buffers
proc scan_inputs_from {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_point {object} {
  set box [$object getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $units}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $units}]]
}

proc scan_wire {k flops} {
  set block [ord::get_db_block]
  set points [concat [list [scan_point [$block findBTerm "scan_in\[$k\]"]]] [lmap inst $flops {scan_point $inst}] \
    [list [scan_point [$block findBTerm "scan_out\[$k\]"]]]]
  set wire 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $wire
}

# chains as stitched
set scan_chains {}
set scan_heads {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  while {1} {
    set inputs [scan_inputs_from $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "scan chain $k forks after [llength $flops] flops"
    }
    if {[llength $flops] == 0} {
      dict set scan_heads $k [[lindex $inputs 0] getNet]
    }
    set inst [[lindex $inputs 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$inst getName] of chain $k has no QN net"
    }
  }
  if {[llength $flops] == 0} {
    error "scan_in\[$k\] reaches no flop"
  }
  dict set scan_chains $k $flops
}

# fast corner arrival at every register clock pin, with the early derate
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_min_rise]
}

# tree cells above a flop, each with its output's arrival, for the common path of a step
set tree_arrivals {}
proc clock_ancestors {inst} {
  global tree_arrivals
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set name [string map {\\ {}} [$cell getName]]
    if {![dict exists $tree_arrivals $name]} {
      dict set tree_arrivals $name [get_property [get_pins $name/[[$driver getMTerm] getName]] arrival_min_rise]
    }
    lappend found "$name=[format %.2f [dict get $tree_arrivals $name]]"
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return [join $found ,]
}

# new order of chains 0 to 6
set table_file $reports/scan_order_table.txt
set order_file $reports/scan_order.txt
set table [open $table_file w]
for {set k 0} {$k < 7} {incr k} {
  lassign [scan_point [$block findBTerm "scan_in\[$k\]"]] x y
  puts $table [format "pin %d %.3f %.3f" $k $x $y]
  foreach inst [dict get $scan_chains $k] {
    lassign [scan_point $inst] x y
    puts $table [format "%d %s %.3f %.3f %.2f %s" $k [$inst getName] $x $y [dict get $arrivals [string map {\\ {}} [$inst getName]]] \
      [clock_ancestors $inst]]
  }
}
close $table
set summary [exec python3 $scan_order_dir/scan_order.py $table_file $order_file --allowance $scan_allowance --growth $scan_growth]
tee -file $reports/scan_order.rpt -quiet [list puts $summary]

set new_chains $scan_chains
set new_flops {}
set order [open $order_file r]
while {[gets $order line] >= 0} {
  # names keep their escapes, so the line is not read as a list
  regexp {^([0-9]+) (\S+)$} $line -> k name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order names $name, which is not an instance"
  }
  dict lappend new_flops $k $inst
}
close $order

# relink
set dangling 0
dict for {k flops} $new_flops {
  set old [dict get $scan_chains $k]
  if {[lsort [lmap inst $flops {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]] || [lindex $flops end] ne [lindex $old end]} {
    error "new order of chain $k does not keep its flops and its last flop"
  }
  set before [scan_wire $k $old]
  set net [dict get $scan_heads $k]
  set previous_nets {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    lappend previous_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # buffers left without loads once their scan input moved
  foreach old_net [lsort -unique $previous_nets] {
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [scan_driver $old_net]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr dangling
      set old_net $upstream
    }
  }
  dict set new_chains $k $flops
  tee -file $reports/scan_order.rpt -append -quiet [list puts [format "chain %d: wire to the scan pins %.1f -> %.1f um" \
    $k $before [scan_wire $k $flops]]]
}
tee -file $reports/scan_order.rpt -append -quiet [list puts "buffers removed without loads: $dangling"]

# chain list, as the stitch stage writes it
set report [open $reports/chains.rpt w]
puts $report [format "%-5s %-5s %6s %9s  %-48s %s" chain clock length "wire um" "first flop" "last flop"]
dict for {k flops} $new_chains {
  puts $report [format "%-5d %-5s %6d %9.1f  %-48s %s" $k [expr {$k < 7 ? "clk" : "pclk"}] [llength $flops] [scan_wire $k $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# the scan nets changed under the estimate
estimate_parasitics -placement
