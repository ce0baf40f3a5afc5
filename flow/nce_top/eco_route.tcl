# nce_top: routing after the ECO
#
# eco.tcl writes 5_eco_placed.odb: the routed database with its flavour
# swaps, or, after the repair of its second step, with the nets of the new,
# resized and moved cells stripped of their wires and given new guides. In
# the first case every net keeps its wires and this stage only copies the
# database. In the second, every signal wire is taken off and the router
# runs afresh on the guides of the incremental global route. Routing only
# the stripped nets did not serve: on run top-eco-repair its first pass
# visited the whole die and took as long as a full route's (41 minutes), and
# its third pass stopped on DRT-1231, a scan input of an unchanged flip-flop
# without an access point.

source [file join [file dirname [info script]] setup.tcl]
# TOP_ECO_TO names the result (default 5_eco), read from its _placed.odb
set to [expr {[info exists ::env(TOP_ECO_TO)] ? $::env(TOP_ECO_TO) : "5_eco"}]
read_db $build/${to}_placed.odb
set reports $build/reports
file mkdir $reports
source $root/flow/scripts/bare_nets.tcl

set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr stripped
  }
}
if {$stripped} {
  puts "eco route: $stripped nets without wires, so every signal net is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco route: wires of $destroyed nets taken off"
  # Eight threads, pinned, as in route.tcl
  set_thread_count 8
  set_routing_layers -signal M2-M7 -clock M5-M7
  detailed_route \
    -output_drc $reports/${to}_drc.rpt \
    -droute_end_iter 12 \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1
  check_antennas -report_file $reports/${to}_antenna.rpt
} else {
  puts "eco route: every net keeps its wires, the database is kept as it is"
}

# Every net with a driver and a load must have its wires
check_bare_nets "after the ECO"
write_db $build/$to.odb
