# deliberate test damage: every clock-to-output arc of the out_* pins in the SS timing view is 20 ps later than
# the block, as if the view had been written from an older database
set path build/cowslip_tr/views/cowslip_tr_ss.lib
set source [open $path]
set lines [split [read $source] \n]
close $source

set pin ""
set table ""
set changed 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> kind]} {
    set table $kind
  }
  if {[string match out_* $pin] && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set later [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 20.0}]}]
    set line "$head[join $later ,]$tail"
    incr changed
  }
  lappend output $line
}
if {$changed == 0} {
  error "no out_* delay table in $path"
}

set target [open $path w]
puts -nonewline $target [join $output \n]
close $target
puts "$changed out_* delay tables moved by 20 ps in $path"
