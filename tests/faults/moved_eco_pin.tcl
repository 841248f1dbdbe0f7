# deliberate test damage: the first pin shape of an abstract that must equal release 1.0's (the ECO's by default,
# or the one named) is one track pitch to the east, as if a pin had moved
set path [expr {$argc > 0 ? [lindex $argv 0] : "build/cowslip_tr_eco1/views/cowslip_tr.lef"}]
set source [open $path]
set text [read $source]
close $source

if {![regexp -indices {RECT\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)} $text -> left right]} {
  error "no RECT in $path"
}
foreach range [list $right $left] {
  set value [string range $text {*}$range]
  set text [string replace $text {*}$range [format %.3f [expr {$value + 0.144}]]]
}

set target [open $path w]
puts -nonewline $target $text
close $target
