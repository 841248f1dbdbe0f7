source [file dirname [info script]]/../flow/pnr_setup.tcl
source [file dirname [info script]]/clock_network.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
# FUNC_SDC names the functional constraints of a layout at another clock (the 1.2 GHz grade)
set sdc [expr {$mode eq "func" && [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_$mode.sdc"}]
set title "CLOCK TREE $mode $corner"
set insertion_limit 250.0
set sink_slew_limit 60.0

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    puts "$title FAIL: no file $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]

# a clock port that still drives its registers directly has no tree
foreach port {clk pclk} {
  set pins [llength [[[$block findBTerm $port] getNet] getITerms]]
  if {$pins > 4} {
    puts "$title FAIL: no clock tree in $database, the $port port drives $pins pins directly"
    exit 1
  }
}

# libraries of the corner, the latest of each kind
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  set latest [dict create]
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+)_} [file tail $library] -> kind
    dict set latest $kind $library
  }
  if {[dict size $latest] == 0} {
    puts "$title FAIL: no $flavour library for corner $corner"
    exit 1
  }
  foreach library [dict values $latest] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Case analysis that holds scan_en high is caught as well. OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, which leaves every gated register unclocked in shift mode, so the value is released once
# the SDC is read. The tree is the same in both modes and is measured unchanged.
set held_high {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global held_high
  if {$value in {1 one}} {
    foreach object $objects {
      if {[sta::object_type $object] eq "Port"} {
        lappend held_high [get_name $object]
      }
    }
  }
  sdc_set_case_analysis $value $objects
}

set ::clock_tree_built 1
read_sdc $sdc
if {"scan_en" in $held_high} {
  unset_case_analysis [get_ports scan_en]
  puts "scan_en is held at 1 in [file tail $sdc], released so that the clock reaches the gated registers"
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set_routing
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc repeater {cell} {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# Finds the cells that a port reaches through buffers and inverters: its loads for an input, its driver for an output.
proc port_cells {ports direction} {
  set found {}
  set queue [lmap port $ports {get_nets [get_full_name $port]}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      if {![repeater $cell]} {
        lappend found $cell
        continue
      }
      set onward [expr {$direction eq "input" ? "output" : "input"}]
      lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $onward"]]
    }
  }
  return $found
}

puts "mode $mode, corner $corner, propagated clocks, parasitics $parasitics"
set failures {}

# port registers and macros
set port_clock_pins [dict create]
foreach cell [concat [port_cells [get_ports in_*] input] [port_cells [get_ports out_*] output]] {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
}
if {[dict size $port_clock_pins] == 0} {
  lappend failures "no port register found from the in_* and out_* ports"
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree [clock_pins $clock]
  set sinks {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    if {abs([get_property $pin arrival_max_rise]) < 1e6} {
      lappend sinks $pin
    } else {
      lappend unclocked $pin
    }
  }
  if {[llength $unclocked] > 0} {
    lappend failures [format "%d register clock pins of %s get no rising clock edge, the first is %s" \
      [llength $unclocked] $name [get_full_name [lindex $unclocked 0]]]
  }
  if {[llength $sinks] == 0} {
    lappend failures "clock $name reaches no register"
    continue
  }

  # insertion delay and skew
  set latencies [lmap pin $sinks {latency $pin}]
  set late [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
  set centre [mean $latencies]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "%-5s %6d registers, insertion min %6.1f mean %6.1f max %6.1f ps, latest late arrival %6.1f ps, skew %6.1f ps" \
    $name [llength $sinks] $low $centre $high $late [expr {$high - $low}]]
  if {$corner eq "SS" && $late > $insertion_limit} {
    lappend failures [format "%s insertion delay %.1f ps is over %.0f ps" $name $late $insertion_limit]
  }

  # Port registers are reported only, since their spread about the mean is a sign-off timing item.
  set offsets {}
  foreach pin $sinks {
    if {[dict exists $port_clock_pins [get_full_name $pin]]} {
      lappend offsets [expr {[latency $pin] - $centre}]
    }
  }
  if {[llength $offsets] > 0} {
    puts [format "%-5s %6d port registers from %+6.1f to %+6.1f ps about the mean" $name [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  # The macros must be clocked early for their input hold, never late.
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tree] {
    if {[get_property $pin direction] eq "input" && [dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      set offset [expr {[latency $pin] - $centre}]
      puts [format "%-5s macro clock %-44s %+6.1f ps about the mean" $name [get_full_name $pin] $offset]
      if {$offset > 0.0} {
        lappend failures [format "%s reaches %s %.1f ps after the mean" $name [get_full_name $pin] $offset]
      }
    }
  }

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  # The sign-off limit on clock pin slew holds at the typical corner. It is checked here at every corner, which
  # makes the slow corner the one that binds.
  set slow_sinks {}
  foreach pin $tree {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] 0]]} {
      if {[get_property $pin slew_max] > $sink_slew_limit} {
        lappend slow_sinks [get_full_name $pin]
      }
    }
  }
  if {[llength $slow_sinks] > 0} {
    lappend failures [format "%d clock pins of %s sinks are over %.0f ps of slew, the first is %s" \
      [llength $slow_sinks] $name $sink_slew_limit [lindex $slow_sinks 0]]
  }
  puts [format "%-5s %6d tree pins, worst slew %.1f ps at %s" $name [llength $tree] $worst_slew $worst_pin]
}

if {[llength $failures] == 0} {
  puts "$title PASS: $database"
  exit 0
}
foreach failure $failures {
  puts "$title FAIL: $failure"
}
exit 1
