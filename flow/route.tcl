source [file dirname [info script]]/pnr_setup.tcl

# the release routes its tree's database; a layout with repair stages of its own after the tree names the
# stage to start from (the 1.2 GHz grade starts from its repaired global route)
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]
read_db $build_dir/$route_from/$design.odb
set block [ord::get_db_block]
set reports [stage_dir route]

# Chain stitching after placement can leave a placement buffer on an old scan-input net with no load. Such a
# buffer is removed with its net, whose guides from earlier stages the router would otherwise read. Removing
# one can leave the buffer before it without a load, so the search repeats until it finds none.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach inst $unloaded {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  incr removed [llength $unloaded]
}
puts "route: $removed buffers without a load removed"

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

# m2 and m3 carry the pin access and two thirds of the demand, so they give up more of their tracks than the
# nearly empty upper layers and the longer wires move up
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

# global route
tee -file $reports/congestion.rpt -quiet {global_route -congestion_report_file $reports/overflow.rpt -verbose}
estimate_parasitics -global_routing

# repair on global route wires; each incremental route prints its congestion table into a report of its own
vt_plan_lvt_only
repair_design
global_route -start_incremental
detailed_placement
tee -file $reports/incremental_repair.rpt -quiet \
  {global_route -end_incremental -verbose -congestion_report_file $reports/overflow_repair.rpt}

# a 10 ps hold margin here left -2.5 ps after extraction
estimate_parasitics -global_routing
vt_plan_repair_setup -setup_margin 5 -repair_tns 100
vt_plan_repair_hold -hold_margin 15
global_route -start_incremental
detailed_placement
tee -file $reports/incremental_timing.rpt -quiet \
  {global_route -end_incremental -verbose -congestion_report_file $reports/overflow_timing.rpt}
tee -file $reports/placement.rpt -quiet {check_placement -verbose}

# antennas
estimate_parasitics -global_routing
repair_antennas -iterations 3
tee -file $reports/timing_global.rpt -quiet {report_tns}
tee -file $reports/timing_global.rpt -append -quiet {report_worst_slack -max}
tee -file $reports/timing_global.rpt -append -quiet {report_worst_slack -min}

# fill every row, with decap where it fits
# each gap takes the threshold implant of its neighbours, so every flavour is offered
set fill_masters {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
tee -file $reports/placement.rpt -append -quiet {check_placement -verbose}

write_db $reports/global_route.odb

# detailed route
detailed_route -output_drc $reports/drc.rpt -drc_report_iter_step 10 -verbose 1
tee -file $reports/antenna.rpt -quiet {check_antennas -report_file $reports/antenna_nets.rpt}

global_connect
write_db $reports/$design.odb

# parasitics and timing of the routed layout, after the database is written because extraction drops the
# router's patches
# the technology lef gives the cuts no resistance, so they take the platform's via values (ohm)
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
