# The SDC's clock-path transition limits are caught as they are set, because the timer offers no query for them.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args} {
    foreach clock [lindex $values 1] {
      dict set clock_slew_limits [get_name $clock] [lindex $values 0]
    }
  }
  sdc_set_max_transition {*}$args
}

# Walks the clock network of one clock from its source, through buffers, inverters, gates and muxes to the sinks.
proc clock_pins {clock} {
  set found {}
  set queue [lmap source [get_property $clock sources] {get_nets [get_full_name $source]}]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![sta::is_clock $pin]} {
        continue
      }
      lappend found $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $found
}

