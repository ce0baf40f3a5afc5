# Figures of the placed nce_top in function: size, cells, slack, the bus and congestion

source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
read_timing $root/constraints/nce_top_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# size and cells
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set cells 0
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isSequential]} { incr flops }
}
puts [format "die          %.1f x %.1f um, aspect %.2f" $width $height [expr {$width / $height}]]
puts [format "own cells    %d (%d sequential), %.0f um2" $cells $flops $area]

# channels
foreach row {{u_tile0 u_tile1 u_tile2 u_tile3} {u_tile4 u_tile5 u_tile6 u_tile7}} {
  set gaps {}
  foreach left [lrange $row 0 2] right [lrange $row 1 3] {
    set gap [expr {[[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax]}]
    lappend gaps [format %.2f [ord::dbu_to_microns $gap]]
  }
  puts "channels     [join $gaps { }] um"
}

# slack at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -from [get_cells u_chest_a?*] -to [get_cells u_chest_b?*] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# congestion
file mkdir $build/reports
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
