source [file dirname [info script]]/../flow/pnr_setup.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC)
  : [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}]

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    puts "STAGE SLACK FAIL: no file $file"
    exit 1
  }
}
read_db $database
read_slow_libraries
set block [ord::get_db_block]

# Clocks are propagated once the tree is built, which shows as a buffered clock port.
set ::clock_tree_built 1
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 4} {
    set ::clock_tree_built 0
  }
}
read_sdc $sdc

# a database written after global route keeps its guides, which give the wires their parasitics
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

# pipeline stages by register name, the first match wins
set stages {
  I0     {^u_input\.port_}
  I1     {^u_input\.(current_|previous_|block_valid|u_block_gate)}
  F1     {^g_lane\[[0-9]+\]\.u_farrow_[xy]\.(f1_|u_f1_gate|g_part\[[0-9]+\]\.f1_)}
  F2     {^g_lane\[[0-9]+\]\.u_farrow_[xy]\.(f2_|u_f2_gate|g_part\[[0-9]+\]\.f2_)}
  F3     {^g_lane\[[0-9]+\]\.u_farrow_[xy]\.(f3_|u_f3_gate|g_part\[[0-9]+\]\.f3_)}
  F4     {^g_lane\[[0-9]+\]\.u_farrow_[xy]\.(f4_|u_f4_gate|g_part\[[0-9]+\]\.f4_)}
  R1     {^u_output\.(out_|detector_)}
  D1     {^u_detector\.(square_sum|cross_sum|previous_|parity|second_set|d1_valid|u_d1_gate)}
  D2     {^u_detector\.(tone_|u_d2_gate)}
  A1     {^u_average\.(sum_|write_pointer|read_pointer|refill|old_|read_bank|a1_valid|window_copy|u_a1_gate|g_bank)}
  A2     {^u_average\.(x\[|y\[|half_turn|empty_reg|valid_reg|u_a2_gate)}
  C1     {^u_cordic\.g_stage\[1\]\.}
  C2     {^u_cordic\.g_stage\[2\]\.}
  C3     {^u_cordic\.g_stage\[3\]\.}
  C4     {^u_cordic\.g_stage\[4\]\.}
  C5     {^u_cordic\.g_stage\[5\]\.}
  C6     {^u_cordic\.g_stage\[6\]\.}
  C7     {^u_cordic\.g_stage\[7\]\.}
  C8     {^u_cordic\.g_stage\[8\]\.}
  C9     {^u_cordic\.(g_stage\[9\]\.|phase\[|phase_empty_reg)}
  L1     {^u_loop_filter\.(proportional|step|phase_inside|magnitude_sum|l1_phase|l1_empty|l1_valid|u_l1_gate|u_mean_gate)}
  L2     {^u_loop_filter\.(frequency|integrator|inside_count|outside_count|extension_count|lock|last_phase|u_integrator_gate|u_lock_gate)}
  N1     {^u_nco\.(phase\[|pending_|fn|u_n1_gate)}
  N2     {^u_nco\.(n2_|u_n2_gate)}
  B1     {^u_nco\.g_polarization\[[0-9]+\]\.(b1_|u_b1_gate)}
  B2     {^u_nco\.g_polarization\[[0-9]+\]\.(b2_|u_b2_gate)}
  slips  {^u_nco\.(drops|repeats|drop_seen|repeat_seen)}
  CDC    {^(u_cdc\.|u_apb\.u_[a-z_]+_sync\.)}
  APB    {^u_apb\.}
  resets {^u_(core|apb)_reset\.}
  ports  {^[a-z_]+(\[[0-9]+\])?$}
}

foreach {stage pattern} $stages {
  dict set count $stage 0
  dict set setup $stage inf
  dict set hold $stage inf
}

# worst slack over each stage's endpoints
# an endpoint with neither a setup nor a hold check is not timed here and counts nowhere
set unmatched {}
foreach pin [sta::endpoints] {
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  set timed_setup [expr {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6}]
  set timed_hold [expr {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6}]
  if {!$timed_setup && !$timed_hold} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {/[^/]+$} $name {} owner
  set matched ""
  foreach {stage pattern} $stages {
    if {[regexp $pattern $owner]} {
      set matched $stage
      break
    }
  }
  # a bound on a reset pin can end on the test-mode bypass gate, which has no register name
  if {$matched eq ""} {
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] > 0} {
      set start [get_full_name [get_property [lindex $path 0] startpoint]]
      if {$start eq "rst_n" || $start eq "presetn"} {
        set matched resets
      }
    }
  }
  if {$matched eq ""} {
    lappend unmatched $name
    continue
  }
  dict incr count $matched
  if {$timed_setup && $setup_slack < [dict get $setup $matched]} {
    dict set setup $matched $setup_slack
  }
  if {$timed_hold && $hold_slack < [dict get $hold $matched]} {
    dict set hold $matched $hold_slack
  }
}

proc slack_text {value} {
  if {$value eq "inf"} {
    return "-"
  }
  return [format "%.1f" $value]
}

puts "corner SS, [file tail $sdc], [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, parasitics $parasitics"
puts [format "%-7s %9s %12s %12s" stage endpoints "setup (ps)" "hold (ps)"]
set failures {}
foreach {stage pattern} $stages {
  puts [format "%-7s %9d %12s %12s" $stage [dict get $count $stage] \
    [slack_text [dict get $setup $stage]] [slack_text [dict get $hold $stage]]]
  if {[dict get $count $stage] == 0} {
    lappend failures "stage $stage matches no timed endpoint ($pattern)"
  }
}

if {[llength $unmatched] > 0} {
  set kinds [lsort -unique [lmap name $unmatched {regsub -all {\[[0-9]+\]} $name {[*]}}]]
  foreach kind $kinds {
    puts "unmatched endpoint: $kind"
  }
  lappend failures "[llength $unmatched] timed endpoints belong to no stage"
}

if {[llength $failures] == 0} {
  puts "STAGE SLACK PASS: every stage has timed endpoints in $database"
  exit 0
}
foreach failure $failures {
  puts "STAGE SLACK FAIL: $failure"
}
exit 1
