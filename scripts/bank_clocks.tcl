source [file dirname [info script]]/../flow/pnr_setup.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/cts/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
set title "BANK CLOCKS $corner"

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    puts "$title FAIL: no file $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]

# libraries of the corner, the latest of each kind
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  set latest [dict create]
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+)_} [file tail $library] -> kind
    dict set latest $kind $library
  }
  foreach library [dict values $latest] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_route"} {
  set_routing
  estimate_parasitics -global_routing
  set parasitics "estimated from global route"
} else {
  set_routing
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, func mode, propagated clocks, parasitics $parasitics"

# the libraries give time in ps
proc ps {value} {
  return $value
}

# register mean, as the clock tree check takes it
set latencies {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
    continue
  }
  lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set mean [ps [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]]
puts [format "clk registers %d, mean arrival %.1f ps" [llength $latencies] $mean]

# each macro clock pin, its gate and the gate's enable
puts [format "%-40s %-5s %-12s %8s %8s %8s %8s %8s %8s" macro pin gate "gate ps" "pin ps" "to mean" "slew ps" "wire ps" "enable"]
set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [get_cells -filter "ref_name == fakeregfile_128x64" *]]
if {[llength $macros] != 4} {
  puts "$title FAIL: [llength $macros] macros found"
  exit 1
}
foreach macro $macros {
  foreach pin_name {wclk rclk} {
    set pin [get_pins -of_objects $macro -filter "lib_pin_name == $pin_name"]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    set reference [get_property $gate ref_name]
    set gate_arrival ""
    set enable_slack ""
    if {[string match ICG* $reference]} {
      set gate_arrival [format "%.1f" [ps [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]]]
      set enable_slack [format "%+.1f" [ps [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]]]
    }
    set arrival [ps [get_property $pin arrival_max_rise]]
    set wire [ps [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]]
    puts [format "%-40s %-5s %-12s %8s %8.1f %+8.1f %8.1f %8.1f %8s" [get_full_name $macro] $pin_name \
      [string range $reference 0 11] $gate_arrival $arrival [expr {$arrival - $mean}] [ps [get_property $pin slew_max]] $wire $enable_slack]
  }
}
puts "$title DONE"
