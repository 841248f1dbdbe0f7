# Threshold-voltage plan of a repair stage, sourced after the stage's set_dont_use of flow_dont_use.
# REPAIR_VT_PLAN unset: the release's repair, which may take slvt logic cells at every step.
# REPAIR_VT_PLAN=lvt_first: the 1.2 GHz grade's plan (Speed grade, threshold-voltage plan): design repair and
# hold repair in lvt only, setup repair in lvt first and then with slvt on the paths that still fail.
set slvt_logic {*_ASAP7_75t_SL}
set vt_plan [expr {[info exists ::env(REPAIR_VT_PLAN)] ? $::env(REPAIR_VT_PLAN) : ""}]
if {$vt_plan ni {"" lvt_first}} {
  error "REPAIR_VT_PLAN is '$vt_plan', not lvt_first or empty"
}
puts "threshold-voltage plan: [expr {$vt_plan eq "" ? "the release's" : $vt_plan}]"

# slvt logic out of reach until the next setup repair
proc vt_plan_lvt_only {} {
  if {$::vt_plan eq "lvt_first"} {
    set_dont_use [concat $::flow_dont_use $::slvt_logic]
  }
}

proc vt_plan_repair_setup {args} {
  if {$::vt_plan eq "lvt_first"} {
    set_dont_use [concat $::flow_dont_use $::slvt_logic]
    repair_timing -setup {*}$args -skip_vt_swap -skip_crit_vt_swap
    unset_dont_use $::slvt_logic
    set_dont_use $::flow_dont_use
  }
  repair_timing -setup {*}$args
}

proc vt_plan_repair_hold {args} {
  vt_plan_lvt_only
  repair_timing -hold {*}$args
  if {$::vt_plan eq "lvt_first"} {
    unset_dont_use $::slvt_logic
    set_dont_use $::flow_dont_use
  }
}
