source [file dirname [info script]]/../flow/pnr_setup.tcl

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "views"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set output [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views/check"}]
# CHECK_BUDGETS=reference and CHECK_DRIVE=data or none serve the study of the views' parts only
set budgets [expr {[info exists ::env(CHECK_BUDGETS)] ? $::env(CHECK_BUDGETS) : "mean"}]
set drive [expr {[info exists ::env(CHECK_DRIVE)] ? $::env(CHECK_DRIVE) : "all"}]
set title "VIEWS $corner"
set block_table $output/block_[string tolower $corner].tsv
set views_table $output/views_[string tolower $corner].tsv
file mkdir $output

proc fail {message} {
  puts "$::title FAIL: $message"
  exit 1
}

proc require {files} {
  foreach file $files {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
}

# port groups of the budgets
set groups {
  in_*        in_*   input
  out_*       out_*  output
  {apb_* in}  apb_*  input
  {apb_* out} apb_*  output
  sts_*       sts_*  output
}

proc worst_slack {pattern direction path_delay} {
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    return ""
  }
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $from_to $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# sample and apb budgets from the mean clock arrivals, the same in both sessions
proc port_budgets {core apb} {
  set_input_delay -clock clk -max [expr {375 + $core}] [get_ports in_*]
  set_input_delay -clock clk -min $core [get_ports in_*]
  set_output_delay -clock clk -max [expr {425 - $core}] [get_ports out_*]
  set_output_delay -clock clk -min [expr {-$core}] [get_ports out_*]

  set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
  set_input_delay -clock pclk -max [expr {5000 + $apb}] $apb_inputs
  set_input_delay -clock pclk -min $apb $apb_inputs
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr sts_*}]
  set_output_delay -clock pclk -max [expr {5000 - $apb}] $apb_outputs
  set_output_delay -clock pclk -min [expr {-$apb}] $apb_outputs
}

proc data_inputs {} {
  return [lmap port [all_inputs] {if {[get_name $port] in {clk pclk}} continue; set port}]
}

proc picoseconds {value} {
  if {$value eq ""} {
    return "no path"
  }
  return [format %.2f $value]
}

if {$side eq "block"} {
  file delete -force $block_table
  set netlist $views/$design.v
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$views/${design}_[string tolower $corner].spef"}]
  set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeregfile_128x64.lef]
  foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  require [concat $netlist $spef $sdc $lefs]

  foreach lef $lefs {
    read_lef $lef
  }
  # the same libraries as the timing models, so the 2025 copy of the fast SIMPLE library stays out
  source $platform/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $netlist
  link_design $design
  read_spef $spef

  # The constraints refer the port budgets to the register nearest the mean clock arrival, which the block then
  # times at its early arrival for hold and its late one for setup. The views can only count from the mean, so
  # the sample and apb budgets are taken out here and set from the mean, as in the views' session.
  set source [open $sdc]
  set text [read $source]
  close $source
  if {$budgets eq "mean"} {
    set count [regsub -all -line {^[ \t]*set_(input|output)_delay[ \t].*(\[get_ports (in|out)_\*\]|\$apb_(inputs|outputs))[ \t]*$} \
      $text {} text]
    if {$count != 8} {
      fail "$sdc holds $count sample and apb budgets, not 8"
    }
  }
  set ::driven_ports [expr {$drive eq "data" ? [data_inputs] : {}}]
  if {$drive ne "all"} {
    set driver {^([ \t]*set_driving_cell[ \t].*)\[all_inputs\][ \t]*$}
    set count [regsub -line $driver $text [expr {$drive eq "data" ? {\1$::driven_ports} : ""}] text]
    if {$count != 1} {
      fail "$sdc sets no driving cell on all inputs"
    }
  }
  set block_sdc [file tempfile block_path $output/block.sdc]
  puts $block_sdc $text
  close $block_sdc
  set ::clock_tree_built 1
  read_sdc $block_path
  file delete $block_path

  # The views start each clock at its pin with no driving cell, so the delay of the port's driving cell is taken
  # off the mean for them.
  set lines {}
  foreach clock {clk pclk} {
    set root [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
    set root_arrival [expr {([get_property $root arrival_min_rise] + [get_property $root arrival_max_rise]) / 2.0}]
    set mean($clock) [mean_clock_arrival $clock]
    set reference [expr {$mean($clock) - $root_arrival}]
    lappend lines [join [list reference $clock [format %.2f $reference]] \t]
    puts [format "%-5s mean clock arrival %.2f ps from the pin, %.2f ps from the port's driving cell" \
      $clock $reference $mean($clock)]
  }
  if {$budgets eq "mean"} {
    port_budgets $mean(clk) $mean(pclk)
  }

  # slack with the mode's derates, then without them
  set slacks [dict create]
  foreach {group pattern direction} $groups {
    foreach path_delay {max min} {
      dict set slacks $group $path_delay [worst_slack $pattern $direction $path_delay]
    }
  }
  unset_timing_derate
  foreach {group pattern direction} $groups {
    foreach path_delay {max min} {
      set derated [dict get $slacks $group $path_delay]
      set nominal [worst_slack $pattern $direction $path_delay]
      lappend lines [join [list slack $group $path_delay $derated $nominal] \t]
      puts [format "%-12s %-4s block slack %9s ps, %9s ps without derate" $group $path_delay \
        [picoseconds $derated] [picoseconds $nominal]]
    }
  }
  set table [open $block_table w]
  puts $table [join $lines \n]
  close $table
  puts "$title block timed: $netlist, $spef"
  exit 0
}

file delete -force $views_table
set view [string tolower $corner]
set lef $views/$design.lef
set liberty $views/${design}_$view.lib
set early_liberty $views/${design}_${view}_early.lib
set driver_library [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*] 0]
set technology_lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
require [concat $technology_lefs $lef $liberty $early_liberty $driver_library $block_table]

foreach technology_lef $technology_lefs {
  read_lef $technology_lef
}
read_lef $lef
source $platform/liberty_suppressions.tcl
read_liberty $driver_library
read_liberty $liberty
read_liberty -min $early_liberty

# the block session's figures
set source [open $block_table]
foreach line [split [string trim [read $source]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {dict set reference [lindex $fields 1] [lindex $fields 2]}
    slack {dict set block [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4]}
  }
}
close $source
foreach clock {clk pclk} {
  if {![info exists reference] || ![dict exists $reference $clock]} {
    fail "$block_table holds no mean clock arrival for $clock"
  }
}

# LEF pins against Liberty ports
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
}
set pins {}
set buses [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend pins $name
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base $direction
}
# a bus is listed both whole and by bit
set ports [lmap port [get_lib_pins -quiet */$design/*] {
  set name [get_name $port]
  if {[dict exists $buses $name] && [llength [dict get $buses $name]]} continue
  set name
}]
set missing [lmap pin $pins {if {$pin in $ports} continue; set pin}]
set extra [lmap port $ports {if {$port in $pins} continue; set port}]
if {[llength $missing] || [llength $extra]} {
  fail "LEF and Liberty disagree: [llength $missing] LEF pins without a Liberty port ([lrange $missing 0 3]),\
    [llength $extra] Liberty ports without a LEF pin ([lrange $extra 0 3])"
}

# one-instance wrapper, every pin on a top port of the same name
set wrapper_file $output/${design}_wrapper_$view.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $wrapper "  [dict get $directions $base] $range$base;"
}
puts $wrapper "  $design u_$design ("
puts $wrapper [join [lmap base [dict keys $buses] {format "    .%s(%s)" $base $base}] ",\n"]
puts $wrapper "  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${design}_wrapper

# clocks
# The chip tree ends at the macro's clock pins, and the model carries the insertion delay behind them.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]
set source [open $func_sdc]
set func_text [read $source]
close $source
if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $func_text -> clk_period]} {
  fail "$func_sdc has no clk period"
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# port drive and load
if {$drive ne "none"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [data_inputs]
}
set_load 10 [all_outputs]

# budgets
# The neighbours' registers are clocked at the block's mean clock arrival, so every budget moves by it.
set core_arrival [dict get $reference clk]
set apb_arrival [dict get $reference pclk]
port_budgets $core_arrival $apb_arrival

puts "$corner views: $lef, $liberty, $early_liberty"
puts [format "mean clock arrival from the pin: clk %.2f ps, pclk %.2f ps" $core_arrival $apb_arrival]

# The models are written without the derates, so the views should give the block's slack without them. A group
# passes when its difference from the block's slack lies within 6 ps of the derate's share. The 6 ps are what a
# nominal model can't follow, as measured on both releases by make views-parts: the model's clocks start from an
# ideal edge at the pins (up to 5.4 ps at SS, 2.2 ps at FF), its checks are scalar and ignore the input slew (up
# to 3.2 ps, always against the clock's part at the same inputs), and 0.5 ps remain between the model and the
# block once both are timed with ideal ports.
set tolerance 6.0
puts [format "%-12s %-6s %9s %9s %11s %8s %10s" group check views block difference derate remainder]
set failures {}
set view_lines {}
foreach {group pattern direction} $groups {
  foreach path_delay {max min} check {setup hold} {
    set slack [worst_slack $pattern $direction $path_delay]
    lappend view_lines [join [list slack $group $path_delay $slack] \t]
    if {![info exists block] || ![dict exists $block $group $path_delay]} {
      lappend failures "$group $check is missing from $block_table"
      continue
    }
    lassign [dict get $block $group $path_delay] derated nominal
    if {$slack eq "" || $derated eq "" || $nominal eq ""} {
      lappend failures "$group $check has no path (views '$slack', block '$derated', without derate '$nominal')"
      continue
    }
    set difference [expr {$slack - $derated}]
    set share [expr {$nominal - $derated}]
    set remainder [expr {$slack - $nominal}]
    puts [format "%-12s %-6s %9.2f %9.2f %+11.2f %+8.2f %+10.2f" $group $check $slack $derated $difference $share $remainder]
    if {abs($remainder) > $tolerance} {
      lappend failures [format "%s %s differs from the block by %+.2f ps, %+.2f ps beyond the derate's share" \
        $group $check $difference $remainder]
    }
  }
}

set table [open $views_table w]
puts $table [join $view_lines \n]
close $table

if {[llength $failures] == 0} {
  puts [format "$title PASS: every port group within %.0f ps of the block's own timing, the derate's share aside" $tolerance]
  exit 0
}
foreach failure $failures {
  puts "$title FAIL: $failure"
}
exit 1
