# Power of one level in mode func at one corner, from the activity of
# sign-off's workload run (build/signoff/LEVEL/activity/activity.tcl)
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
suppress_message STA 1212
foreach file [handoff_libraries $corner] {
  read_liberty $file
}
handoff_strict [list source $out/${level}_func.sdc]
set_propagated_clock [all_clocks]
read_spef [handoff_spef $corner]
# The activity file sets an array in sign-off's own namespace.
namespace eval ::so {}
source $::env(HANDOFF_ACTIVITY)

# The tiles' timing views carry no power, so at the top they count as 0 here.
report_power -digits 3
set macros 0.0
set cells 0.0
foreach inst [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    set macros [expr {$macros + $power}]
  } else {
    set cells [expr {$cells + $power}]
  }
}
puts [format "POWER %s %s cells %.3f mW SRAMs %.3f mW" $level $corner [expr {$cells * 1e3}] [expr {$macros * 1e3}]]

puts "HANDOFF DONE"
