source [file dirname [info script]]/pnr_setup.tcl

set routed $build_dir/route/$design.odb
read_db $routed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports [stage_dir eco]

# slow and fast corners
# the 2025 copy of the fast SIMPLE library is left out, as sign-off reads the 2021 one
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
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_SL HB*_SL INV*_SL}
set_dont_use $flow_dont_use
source [file dirname [info script]]/vt_plan.tcl

# parasitics
# the route stage's own extraction, so that a rebuild reads the same parasitics as a clean build
set spef_files [list $build_dir/route/$design.spef $build_dir/route/$design.spef]
foreach corner {slow fast} file $spef_files {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef -corner $corner $file
}
puts "eco parasitics from [lsort -unique $spef_files]"

tee -file $reports/before.rpt -quiet {report_tns}
tee -file $reports/before.rpt -append -quiet {report_worst_slack -max}
tee -file $reports/before.rpt -append -quiet {report_worst_slack -min}
tee -file $reports/before.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco start: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout misses" $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, the routed database is kept as it is"
  file copy -force $routed $reports/$design.odb
  # the copy keeps the routed database's date, which make would read as older than this stage's inputs
  file mtime $reports/$design.odb [clock seconds]
} else {
  # cells and their nets before the round
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  remove_fillers
  global_route -start_incremental
  vt_plan_lvt_only
  repair_design
  vt_plan_repair_setup -setup_margin 5
  vt_plan_repair_hold -hold_margin 10

  # only new and resized cells move in legalization
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $record 2] {
        if {[$block findNet $net_name] ne "NULL"} {
          dict set touched $net_name 1
        }
      }
    }
  }
  foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  tee -file $reports/incremental.rpt -quiet \
    {global_route -end_incremental -verbose -congestion_report_file $reports/overflow.rpt}

  # fill goes in ahead of the router, because decap placed over routed wires can break their spacing
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  tee -file $reports/placement.rpt -quiet {check_placement -verbose}

  detailed_route -output_drc $reports/drc.rpt -verbose 1
  tee -file $reports/antenna.rpt -quiet {check_antennas}
  global_connect
  write_db $reports/$design.odb
}
