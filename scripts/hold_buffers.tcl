source [file dirname [info script]]/../flow/pnr_setup.tcl
package require json

proc fail {message} {
  puts "HOLD BUFFERS FAIL: $message"
  exit 1
}

# inputs
foreach name {CHECK_ODB FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_ODB)
set sdc $::env(FUNC_SDC)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 15}]
if {![string is double -strict $margin]} {
  fail "HOLD_MARGIN_PS is not a number: $margin"
}
read_db $database
set block [ord::get_db_block]

# slow and fast corners, with the libraries that hold repair used
define_corners slow fast
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

set ::clock_tree_built 1
read_sdc $sdc

if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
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

proc unit_of {name} {
  regsub -all {\\} $name {} name
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "g_lane"} {
    return [regsub {_[xy]$} [lindex $parts 1] {}]
  }
  return [lindex $parts 0]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# hold buffers by name, each with one input and one output
set hold_cells [dict create]
set hold_area [dict create]
set masters [dict create]
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "$name ([get_property $cell ref_name]) has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  dict set hold_cells $name [list [lindex $inputs 0] [lindex $outputs 0]]
  dict incr masters [get_property $cell ref_name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is in the timing graph but not in the database"
  }
  set master [$inst getMaster]
  dict set hold_area $name [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
dict for {master count} $masters {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [regexp {^(HB|DLY)} $master])} {
    fail "$count cells named hold* are $master, which is no buffer or delay cell"
  }
}

# the pins and ports that each chain ends on
proc chain_ends {name} {
  global hold_cells chain_end end_object
  if {[dict exists $chain_end $name]} {
    return [dict get $chain_end $name]
  }
  set ends {}
  set net [get_nets -of_objects [lindex [dict get $hold_cells $name] 1]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $hold_cells $owner]} {
      lappend ends {*}[chain_ends $owner]
    } else {
      dict set end_object [get_full_name $pin] $pin
      lappend ends [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    dict set end_object [get_full_name $port] $port
    lappend ends [get_full_name $port]
  }
  dict set chain_end $name $ends
  return $ends
}
set chain_end [dict create]
set end_object [dict create]

proc chain_length {name} {
  global chain_next
  set longest 0
  foreach next [dict get $chain_next $name] {
    set longest [expr {max($longest, [chain_length $next])}]
  }
  return [expr {$longest + 1}]
}

# a chain starts at a buffer that no other hold buffer drives
set chain_next [dict create]
set chain_heads {}
dict for {name pins} $hold_cells {
  chain_ends $name
  set next {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 1]] -filter "direction==input"] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $hold_cells $owner]} {
      lappend next $owner
    }
  }
  dict set chain_next $name $next
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  if {[llength $driver] == 0 || ![dict exists $hold_cells [get_full_name [get_cells -of_objects [lindex $driver 0]]]]} {
    lappend chain_heads $name
  }
}
set longest_chain 0
foreach name $chain_heads {
  set longest_chain [expr {max($longest_chain, [chain_length $name])}]
}

# a chain that ends on a gate serves the timing endpoints behind it
set buffer_endpoints [dict create]
set endpoints_behind [dict create]
dict for {name ends} $chain_end {
  set endpoints {}
  foreach end $ends {
    if {![dict exists $endpoints_behind $end]} {
      set found {}
      foreach pin [sta::find_fanout_pins [list [dict get $end_object $end]] 1 1 0 0 0 0] {
        dict set end_object [get_full_name $pin] $pin
        lappend found [get_full_name $pin]
      }
      dict set endpoints_behind $end $found
    }
    lappend endpoints {*}[dict get $endpoints_behind $end]
  }
  dict set buffer_endpoints $name [lsort -unique $endpoints]
}
set all_endpoints [lsort -unique [concat {*}[dict values $buffer_endpoints]]]

# worst hold path to each endpoint at the fast corner
set checks {}
if {[llength $all_endpoints] > 0} {
  set objects [lmap end $all_endpoints {dict get $end_object $end}]
  sta::redirect_string_begin
  report_checks -to $objects -path_delay min -scenes fast -group_path_count [llength $objects] \
    -endpoint_path_count 1 -format json
  set text [sta::redirect_string_end]
  if {[catch {dict get [json::json2dict $text] checks} checks]} {
    fail "the hold path report does not parse: $checks"
  }
}

proc picoseconds {value} {
  if {![string is double -strict $value]} {
    fail "time $value in the hold path report is no number"
  }
  return [expr {$value * 1e12}]
}

set hold_outputs [dict create]
dict for {name pins} $hold_cells {
  dict set hold_outputs [get_full_name [lindex $pins 1]] $name
}

# The skew is the capture clock arrival less the launch clock arrival, with the reconvergence credit taken off,
# so that the slack plus the skew is the slack at zero skew. An endpoint is skew-driven when that slack, less the
# delay of the hold buffers and the nets they drive, is not negative: its path alone meets hold, and the buffers
# make up for a late capture clock. Otherwise the path itself is too short.
set endpoint [dict create]
set bypassed {}
foreach check $checks {
  foreach key {endpoint source_path data_arrival_time crpr slack} {
    if {![dict exists $check $key]} {
      fail "a hold path in the report has no $key"
    }
  }
  set name [dict get $check endpoint]
  if {![dict exists $end_object $name]} {
    fail "the hold path report names an endpoint $name that no chain reaches"
  }
  set points [dict get $check source_path]
  set arrivals [lmap point $points {picoseconds [dict get $point arrival]}]

  # a port start has no clock path in the report, so it launches at its own arrival, which is the reference
  # register's clock plus the min input delay; an end without a clock path captures at the edge
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
    set launch [picoseconds [dict get [lindex [dict get $check source_clock_path] end] arrival]]
  } else {
    set launch [lindex $arrivals 0]
  }
  if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]] > 0} {
    set capture [picoseconds [dict get [lindex [dict get $check target_clock_path] end] arrival]]
  } else {
    set capture 0.0
  }

  # an endpoint behind a gate counts only when its worst path runs through a hold buffer
  set buffer_delay 0.0
  set on_path 0
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    if {[dict exists $hold_outputs [dict get [lindex $points $index] pin]]} {
      set buffer_delay [expr {$buffer_delay + [lindex $arrivals $index+1] - [lindex $arrivals $index-1]}]
      incr on_path
    }
  }
  if {$on_path == 0} {
    lappend bypassed $name
    continue
  }

  set skew [expr {$capture + [picoseconds [dict get $check crpr]] - $launch}]
  set slack [picoseconds [dict get $check slack]]
  set path [expr {[picoseconds [dict get $check data_arrival_time]] - $launch - $buffer_delay}]

  if {[string match */* $name]} {
    set scan [expr {[get_property [dict get $end_object $name] lib_pin_name] eq "SI"}]
    set unit [unit_of [regsub {/[^/]+$} $name {}]]
    if {$unit eq ""} {
      set unit "unnamed registers"
    }
  } else {
    set scan [string match scan_out* $name]
    set unit "output ports"
  }
  set zero_skew [expr {$slack + $skew - $buffer_delay}]
  dict set endpoint $name [dict create class [expr {$scan ? "scan" : "functional"}] unit $unit skew $skew \
    path $path unbuffered [expr {$slack - $buffer_delay}] zero_skew $zero_skew \
    cause [expr {$zero_skew >= 0 ? "skew" : "short"}]]
}

# a buffer that serves several endpoints is charged to the one with the worst hold slack without the buffers
set owner [dict create]
set shared 0
dict for {name endpoints} $buffer_endpoints {
  set worst ""
  foreach end $endpoints {
    if {[dict exists $endpoint $end] && ($worst eq "" ||
        [dict get $endpoint $end unbuffered] < [dict get $endpoint $worst unbuffered])} {
      set worst $end
    }
  }
  dict set owner $name $worst
  set groups {}
  foreach end $endpoints {
    if {[dict exists $endpoint $end]} {
      lappend groups [list [dict get $endpoint $end class] [dict get $endpoint $end unit]]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] > 1} {
    incr shared
  }
}

# rows by class and unit
set row_buffers [dict create]
set row_endpoints [dict create]
set unowned 0
dict for {name end} $owner {
  if {$end eq ""} {
    incr unowned
    continue
  }
  dict lappend row_buffers [list [dict get $endpoint $end class] [dict get $endpoint $end unit]] $name
}
dict for {name values} $endpoint {
  dict lappend row_endpoints [list [dict get $values class] [dict get $values unit]] $name
}

proc time_text {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

proc row {label names endpoint_names} {
  global hold_area endpoint
  set area 0.0
  foreach name $names {
    set area [expr {$area + [dict get $hold_area $name]}]
  }
  set skews [lmap name $endpoint_names {dict get $endpoint $name skew}]
  set paths [lmap name $endpoint_names {dict get $endpoint $name path}]
  set skew_driven [llength [lsearch -all [lmap name $endpoint_names {dict get $endpoint $name cause}] skew]]
  set worst_skew [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
  return [format "%-26s %7d %7.1f %9d %8s %8s %8s %5d %5d" $label [llength $names] $area [llength $endpoint_names] \
    [time_text [median $skews]] [time_text $worst_skew] [time_text [median $paths]] $skew_driven \
    [expr {[llength $endpoint_names] - $skew_driven}]]
}

puts "corner FF, [file tail $sdc], propagated clocks, parasitics $parasitics"
puts "skew: capture less launch clock less reconvergence credit (ps)"
puts "path: data path less the hold buffers and the nets they drive (ps)"
puts "skew, short: endpoints whose path without buffers meets hold at zero skew, and the others"
puts [format "%-26s %7s %7s %9s %8s %8s %8s %5s %5s" "class and unit" buffers um2 endpoints \
  "skew med" "skew max" "path med" skew short]
foreach class {scan functional} {
  set class_buffers {}
  set class_endpoints {}
  foreach key [lsort -unique [concat [dict keys $row_buffers] [dict keys $row_endpoints]]] {
    if {[lindex $key 0] ne $class} continue
    set names [expr {[dict exists $row_buffers $key] ? [dict get $row_buffers $key] : {}}]
    set endpoint_names [expr {[dict exists $row_endpoints $key] ? [dict get $row_endpoints $key] : {}}]
    puts [row [join $key " "] $names $endpoint_names]
    lappend class_buffers {*}$names
    lappend class_endpoints {*}$endpoint_names
  }
  puts [row "$class, all" $class_buffers $class_endpoints]
  dict set class_rows $class [list $class_buffers $class_endpoints]
}

# totals
set total_area 0.0
dict for {name area} $hold_area {
  set total_area [expr {$total_area + $area}]
}
set skew_buffers 0
dict for {name end} $owner {
  if {$end ne "" && [dict get $endpoint $end cause] eq "skew"} {
    incr skew_buffers
  }
}
set skew_endpoints 0
set within_margin 0
dict for {name values} $endpoint {
  if {[dict get $values cause] eq "skew"} {
    incr skew_endpoints
  }
  if {[dict get $values zero_skew] >= 0 && [dict get $values zero_skew] < $margin} {
    incr within_margin
  }
}
set master_counts [join [lmap {master count} $masters {string cat $count " " $master}] ", "]
puts "hold buffers cells [dict size $hold_cells], area [format %.1f $total_area] um2\
 ([expr {$master_counts eq "" ? "none" : $master_counts}])"
puts "hold buffers chains [llength $chain_heads], longest $longest_chain cells"
puts "hold buffers endpoints [llength $all_endpoints] behind the chains, [dict size $endpoint] with a hold buffer\
 on their worst FF hold path, [llength $bypassed] without, [expr {[llength $all_endpoints] - [llength $checks]}] untimed"
foreach class {scan functional} {
  lassign [dict get $class_rows $class] names endpoint_names
  puts "hold buffers $class: [llength $names] buffers on [llength $endpoint_names] endpoints"
}
puts "hold buffers on no worst path: $unowned"
puts "hold buffers shared: $shared reach endpoints of more than one class and unit"
puts "hold buffers skew-driven: $skew_buffers buffers on $skew_endpoints endpoints"
puts "hold buffers short path: [expr {[dict size $owner] - $unowned - $skew_buffers}] buffers on\
 [expr {[dict size $endpoint] - $skew_endpoints}] endpoints"
puts "hold buffers within the margin: $within_margin skew-driven endpoints meet hold at zero skew without buffers\
 by less than $margin ps"
puts "hold buffers worst hold slack at FF [format %.1f [sta::worst_slack -min -scene fast]] ps, repair margin $margin ps"
puts "HOLD BUFFERS DONE"
