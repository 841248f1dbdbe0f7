# deliberate test damage: chains 0 and 1 swap their tails at different depths, so both change length. It
# damages the final database, which the scan shift check reads in sign-off, through the hold buffers that the
# tree and route stages put on the chains
source flow/pnr_setup.tcl

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# the scan input that a net feeds, through buffers
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_input_on [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_input_at {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set i 0} {$i <= $position} {incr i} {
    set iterm [scan_input_on $net]
    if {$iterm eq ""} {
      error "chain $chain ends before flop $position"
    }
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  return $iterm
}

set first [scan_input_at $block 0 100]
set second [scan_input_at $block 1 300]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $build_dir/final/$design.odb
