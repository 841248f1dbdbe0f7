source [file dirname [info script]]/pnr_setup.tcl

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set views [stage_dir views]
set view $::env(VIEW)
# FUNC_SDC names the functional constraints of a layout at another clock (the 1.2 GHz grade)
set mode_sdc [dict create func [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/${design}_func.sdc"}] \
  shift constraints/${design}_shift.sdc]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# the free spans between sorted intervals, each kept gap away from its neighbours
proc spans_between {intervals low high gap} {
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if {$left - $gap > $start} {
      lappend spans [list $start [expr {$left - $gap}]]
    }
    set start [expr {max($start, $right + $gap)}]
  }
  if {$high > $start} {
    lappend spans [list $start $high]
  }
  return $spans
}

switch $view {
  lef {
    set die [$block getDieArea]
    set draft $views/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $draft

    # the reserved groups are the m7 routing blockages of the layout. Each opening is wider than its group by one
    # m7 spacing on either side, which the block's own wires keep clear, so that a chip wire on the outer track of a
    # group meets the spacing rule against the obstruction.
    set m7 [$tech findLayer M7]
    set m7_spacing [$m7 getSpacing]
    set groups {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        lappend groups [list [expr {[$box xMin] - $m7_spacing}] [expr {[$box xMax] + $m7_spacing}]]
      }
    }
    if {[llength $groups] < 2} {
      error "the layout holds [llength $groups] reserved M7 groups"
    }
    set obstructions(M7) [spans_between $groups [$die xMin] [$die xMax] 0]

    # m9 is obstructed between the supply straps, one wide-metal spacing (1 um) away from each
    set straps {}
    foreach net {VDD VSS} {
      foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    set obstructions(M9) [spans_between $straps [$die xMin] [$die xMax] [expr {[$block getDbUnitsPerMicron]}]]

    # replace the bloated m7 and m9 obstructions
    set source [open $draft]
    set lines [split [string trimright [read $source]] \n]
    close $source
    set output [open $views/$design.lef w]
    set in_obs 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [info exists obstructions($layer)]
        puts $output $line
        if {$skip} {
          foreach span $obstructions($layer) {
            puts $output "     RECT  [microns [lindex $span 0]] [microns [$die yMin]] [microns [lindex $span 1]] [microns [$die yMax]] ;"
          }
        }
        continue
      }
      if {!$skip} {
        puts $output $line
      }
    }
    close $output
    file delete $draft
  }

  ss -
  ff {
    set corner [string toupper $view]
    # the 2025 copy of the fast SIMPLE library is left out, as sign-off reads the 2021 one
    source $platform/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
      foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*]] {
        read_liberty $library
      }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

    # the technology lef gives the cuts no resistance, so they take the platform's via values (ohm)
    foreach {layer resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
      [$tech findLayer $layer] setResistance $resistance
    }
    # the platform's rules hold a single process corner, so both corners get the same parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$view.spef
    read_spef $views/${design}_$view.spef

    # write_timing_model counts the driving cell of the clock port into every arc, and the port load into every
    # output arc a second time, so the model is written from the functional constraints without either
    set source [open [dict get $mode_sdc func]]
    set text [read $source]
    close $source
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    regsub -all -line {^\s*set_load\s.*$} $text {} text
    set model_sdc [file tempfile model_path $views/model.sdc]
    puts $model_sdc $text
    close $model_sdc
    set ::clock_tree_built 1
    read_sdc $model_path
    file delete $model_path

    # the model carries the block's insertion delay, not a source latency
    set_clock_latency -source 0 [all_clocks]
    set model $views/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $model

    # early view
    # write_timing_model keeps only the late clock-to-output arc of each output, and a timer that reads one library
    # takes the same arc for hold. The early view is the same model with each clocked output arc made earlier by the
    # block's own difference between its late and early arrival there, without derates. A timer reads it for min
    # analysis (read_liberty -min).
    unset_timing_derate
    set spread [dict create]
    foreach port [all_outputs] {
      set pin [sta::get_port_pin $port]
      foreach rf {rise fall} {
        set early [get_property $pin arrival_min_$rf]
        set late [get_property $pin arrival_max_$rf]
        if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
          dict set spread [get_name $port] $rf [expr {$late - $early}]
        }
      }
    }

    set source [open $model]
    set lines [split [string trimright [read $source]] \n]
    close $source
    set output {}
    set pin ""
    set group {}
    set depth 0
    set changed 0
    foreach line $lines {
      regsub {^library \(\S+\)} $line "library (${design}_${view}_early)" line
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend output $line
        continue
      }
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} {
        continue
      }
      if {[dict exists $spread $pin] && [lsearch -regexp $group {timing_type\s*:\s*rising_edge;}] >= 0} {
        set table ""
        set group [lmap copied $group {
          regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $copied -> table
          if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $copied -> head values tail]} {
            set shift [dict get $spread $pin [string range $table 5 end]]
            set earlier [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
            set copied "$head[join $earlier ,]$tail"
          }
          set copied
        }]
        incr changed
      }
      lappend output {*}$group
      set group {}
    }
    if {$changed == 0} {
      error "no clocked output arc in $model"
    }
    set target [open $views/${design}_${view}_early.lib w]
    puts $target [join $output \n]
    close $target
    puts "views: $changed clocked output arcs made early in ${design}_${view}_early.lib"
  }

  func -
  shift {
    read_slow_libraries
    read_spef $views/${design}_ss.spef
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $view]
    write_sdc -no_timestamp $views/${design}_$view.sdc
  }

  default {
    error "unknown view $view"
  }
}
