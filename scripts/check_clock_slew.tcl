source [file dirname [info script]]/../flow/pnr_setup.tcl
source [file dirname [info script]]/clock_network.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
# FUNC_SDC names the functional constraints of a layout at another clock (the 1.2 GHz grade)
set sdc [expr {$mode eq "func" && [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_$mode.sdc"}]
set title "CLOCK SLEW $mode $corner"

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    puts "$title FAIL: no file '$file'"
    exit 1
  }
}
read_db $database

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

# Shift mode holds scan_en at 1, and OpenSTA then passes no rising edge through a clock gate, so the gated
# branches would drop out of the walk. The case analysis is removed once the SDC is read; the tree is the same.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
# the routed layout is judged on its extracted parasitics, an earlier stage on estimates
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set_routing
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "mode $mode, corner $corner, parasitics $parasitics"

set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $clock_slew_limits $name]} {
    lappend failures "$sdc sets no clock-path transition limit on $name"
    continue
  }
  set limit [dict get $clock_slew_limits $name]
  set tree [clock_pins $clock]
  if {[llength $tree] < 2} {
    lappend failures "the $name tree has no pins"
    continue
  }

  # every pin of the tree: buffer and gate inputs and outputs, register and macro clock pins
  set over {}
  set worst 0.0
  set worst_pin ""
  set counts [dict create buffer 0 gate 0 sink 0]
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      dict incr counts gate
    } elseif {[string match BUF* $reference] || [string match INV* $reference]} {
      dict incr counts buffer
    } else {
      dict incr counts sink
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[get_full_name $pin] ($reference)"
    }
    if {$slew > $limit} {
      lappend over [format "%s (%s) %.1f ps" [get_full_name $pin] $reference $slew]
    }
  }
  puts [format "%-5s %6d pins (buffers %d, gates %d, sinks %d), worst %.1f ps at %s, limit %.1f ps, %d over" \
    $name [llength $tree] [dict get $counts buffer] [dict get $counts gate] [dict get $counts sink] \
    $worst $worst_pin $limit [llength $over]]
  foreach line [lrange $over 0 9] {
    puts "  over: $line"
  }
  if {[llength $over] > 0} {
    lappend failures [format "%d pins of the %s tree are over %.1f ps" [llength $over] $name $limit]
  }
}

if {[llength $failures] == 0} {
  puts "$title PASS: $database"
  exit 0
}
foreach failure $failures {
  puts "$title FAIL: $failure"
}
exit 1
