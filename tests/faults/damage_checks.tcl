# deliberate test damage: one fault, chosen by DAMAGE, that an own check on the database must report
source flow/pnr_setup.tcl

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(DAMAGE) {
  slvt {
    # every LVT cell becomes its SLVT twin
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  merged_broadcast {
    # the B2 mu copies of every lane and polarization are merged into those of lane 0 of X
    set targets [dict create]
    set copies {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp {^u_nco\.g_polarization\[([0-9]+)\]\.b2_mu\[([0-9]+)\]_reg$} $name -> polarization index]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      set bit [expr {$index % 10}]
      if {$polarization == 0 && $index < 10} {
        dict set targets $bit $net
      } else {
        lappend copies [list $bit $net]
      }
    }
    foreach copy $copies {
      lassign $copy bit net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect [dict get $targets $bit]
        }
      }
    }
  }
  renamed_stage {
    # the input port registers take a name that no stage knows
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match {u_input.port_*} $name]} {
        $inst rename [string map {u_input.port_ u_input.entry_} $name]
      }
    }
  }
  late_sram {
    # the macro clock pins move to the leaf of the latest register
    read_slow_libraries
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_routing
    estimate_parasitics -placement
    set latest ""
    set arrival -1e9
    foreach pin [all_registers -clock_pins -clock clk] {
      if {[get_property $pin arrival_max_rise] > $arrival && ![string match *u_macro* [get_full_name $pin]]} {
        set arrival [get_property $pin arrival_max_rise]
        set latest $pin
      }
    }
    set leaf [[sta::sta_to_db_pin $latest] getNet]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
          set iterm [$inst findITerm $pin]
          $iterm disconnect
          $iterm connect $leaf
        }
      }
    }
  }
  weak_clock_buffers {
    # the quadrant buffers of the clk tree drop to the smallest size
    foreach inst [$block getInsts] {
      if {[string match clk_quadrant* [$inst getName]]} {
        $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
      }
    }
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGE_OUTPUT)
