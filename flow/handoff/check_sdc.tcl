# Read a standalone SDC back and compare its slack with the committed constraints'
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)
handoff_read_corners
handoff_strict [list source $out/${level}_$mode.sdc]
set_propagated_clock [all_clocks]
handoff_read_parasitics

set channel [open $out/work/${level}_${mode}_slacks.txt]
set expected [split [string trim [read $channel]] \n]
close $channel
set measured [handoff_slacks]
if {[llength $expected] != [llength $measured]} {
  error "slack figures: [llength $measured] read back against [llength $expected] written"
}
set differ 0
foreach want $expected got $measured {
  if {$want ne $got} {
    puts "differs: committed constraints $want, hand-off SDC $got"
    incr differ
  }
}
if {$differ} {
  error "${level}_$mode.sdc gives other slack than the committed constraints in $differ of [llength $expected] figures"
}
puts "${level}_$mode.sdc: slack equal to the committed constraints' in [llength $expected] figures"
puts [join $measured \n]

puts "HANDOFF DONE"
