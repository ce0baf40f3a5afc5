# nce_top clock tree: trunk, leaf trees and SRAM clocks on the register tree

source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
# The tree is built with the slow corner alone: with the fast libraries
# loaded as well, the builder finds no layout for its dummy loads (CTS-0118).
read_timing $root/constraints/nce_top.sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# floorplan figures
set die [$block getDieArea]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set south_tile [[$block findInst u_tile1] getBBox]
set north_tile [[$block findInst u_tile5] getBBox]
set spine_y [microns [expr {([$south_tile yMax] + [$north_tile yMin]) / 2}]]
set top_y [microns [$die yMax]]

# SRAM clock pins
# The tree builder would put the SRAMs on its macro tree, apart from the
# registers that read them. They are taken off here and joined to the leaf
# net of their nearest register once the tree stands.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend rams [$inst getName]
  $pin disconnect
}

# Trunk
# The root sits under the clk pin at the north edge. The trunk runs down the
# channel between tiles 1 and 2 (5 and 6 in the north row) to the middle of
# the spine, where it splits into a west and an east branch. Each branch
# feeds the tiles and registers on its side of the trunk.
set west_pins {}
set east_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  if {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $trunk_x} {
    lappend west_pins $pin
  } else {
    lappend east_pins $pin
  }
}
puts "trunk: [llength $west_pins] clock pins west, [llength $east_pins] east"

# insert_buffer appends a number to the names it is given, so each buffer
# is found as the new driver of one of its loads and renamed.
proc trunk_buffer {name net location {loads {}}} {
  set block [ord::get_db_block]
  if {[llength $loads]} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $net -location $location \
      -buffer_name $name -net_name ${name}_out -load_pins $loads
    set load [sta::sta_to_db_pin [lindex $loads 0]]
  } else {
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $net -location $location \
      -buffer_name $name -net_name ${name}_out
  }
  set output [$load getNet]
  set buffer [[$output getFirstOutput] getInst]
  $buffer rename $name
  $output rename ${name}_out
  $buffer setPlacementStatus FIRM
  return ${name}_out
}
set net [trunk_buffer clk_root clk [list $trunk_x [expr {$top_y - 6}]]]
set net [trunk_buffer clk_trunk_north $net [list $trunk_x [expr {($top_y + $spine_y) / 2}]]]
set west [trunk_buffer clk_branch_west $net [list [expr {$trunk_x - 4}] $spine_y] $west_pins]
set east [trunk_buffer clk_branch_east $net [list [expr {$trunk_x + 4}] $spine_y] $east_pins]

# Leaf trees
# The tree builder works below the two branches, on pclk and below every
# clock gate, whose output nets must be named as well. It balances the tiles
# against their insertion delay from the timing views.
set clock_nets [list $west $east pclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
# The names are passed as one string, since the tree builder splits it at
# spaces and would read the braces of a Tcl list.
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clocks on the register tree
# Each SRAM's clock pin joins the leaf net of the nearest register on the
# free-running tree (a leaf of one of the two branches, not of a clock gate),
# so that it is clocked with the registers that drive and capture it.
foreach name $rams {
  set inst [$block findInst $name]
  set ram_box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *clk_branch_* [$clock getName]]} continue
    set box [$other getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on the free-running tree for the clock of $name"
  }
  [$inst findITerm clk] connect $best
  puts "SRAM $name clocked from [$best getName], [microns $best_distance] um away"
}
detailed_placement

write_db $build/5_1_tree.odb
