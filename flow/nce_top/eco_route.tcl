# nce_top: routing after the ECO, then its own extracted timing report
#
# eco.tcl leaves the nets whose pins changed without wires and every other
# net as routed. The router keeps the wires that a net starts with, so its
# first pass routes only the bare nets, and later passes rip up what its
# checks flag around them. That first pass still visits the whole die and
# checks it, which is where most of the time goes.

source [file join [file dirname [info script]] setup.tcl]
# TOP_ECO_TO names the result (default 5_eco), read from its _placed.odb
set to [expr {[info exists ::env(TOP_ECO_TO)] ? $::env(TOP_ECO_TO) : "5_eco"}]
read_db $build/${to}_placed.odb
set reports $build/reports
file mkdir $reports
source $root/flow/scripts/bare_nets.tcl

set block [ord::get_db_block]
set bare {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept [$net getName] "[$wire count] [$wire length]"
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend bare [$net getName]
  }
}

if {[llength $bare]} {
  puts "eco route: [llength $bare] nets without wires, [dict size $kept] nets keep theirs"

  # The thread count is fixed (eight in make, as in route.tcl), since the
  # router repeats exactly only at a fixed count.
  set threads [expr {[info exists ::env(TOP_ECO_THREADS)] ? $::env(TOP_ECO_THREADS) : 8}]
  set_thread_count $threads
  set_routing_layers -signal M2-M7 -clock M5-M7
  # At most 12 passes, as in route.tcl. TOP_ECO_ROUTE_PASSES takes fewer for
  # a quick look, and the stage then stops on what is left.
  set passes [expr {[info exists ::env(TOP_ECO_ROUTE_PASSES)] ? $::env(TOP_ECO_ROUTE_PASSES) : 12}]
  set route_start [clock seconds]
  detailed_route \
    -output_drc $reports/${to}_drc.rpt \
    -droute_end_iter $passes \
    -drc_report_iter_step 5 \
    -verbose 1
  set route_time [expr {[clock seconds] - $route_start}]
  set violations [detailed_route_num_drvs]

  # nets that the router changed
  set rerouted 0
  set log [open $reports/${to}_rerouted.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {![dict exists $kept $name]} {
      puts $log "routed $name"
    } elseif {$wire eq "NULL" || "[$wire count] [$wire length]" ne [dict get $kept $name]} {
      puts $log "rerouted $name"
      incr rerouted
    }
  }
  close $log
  puts [format "eco route: %d bare nets routed, %d routed nets changed by the router, %d violations left, %d:%02d min on %d threads" \
    [llength $bare] $rerouted $violations [expr {$route_time / 60}] [expr {$route_time % 60}] $threads]

  check_antennas -report_file $reports/${to}_antenna.rpt

  # A result with violations is kept for a look, under a name that no
  # later stage reads.
  if {$violations != 0} {
    write_db $build/${to}_violations.odb
    error "eco route: $violations routing violations left ($reports/${to}_drc.rpt)"
  }
} else {
  puts "eco route: every net keeps its wires, the database is kept as it is"
}

# Every net with a driver and a load must have its wires
check_bare_nets "after the ECO"
write_db $build/$to.odb

# Timing on the stage's own extraction
# The database is written first, since extraction drops the router's
# patches.
read_corners $root/constraints/nce_top.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build/$to.spef
}
report_tns > $reports/${to}_tns.txt
report_wns > $reports/${to}_wns.txt
report_worst_slack -min > $reports/${to}_hold.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/${to}_min.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${to}_electrical.txt
puts [format "eco route, extracted: setup WNS %.2f ps  TNS %.2f ps  hold %.2f ps  slew %d  cap %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
