# nce_top clock tree to the eight tile clock pins
#
# The tiles face the spine, so the eight pins stand in four pairs, one pair
# at each tile column, level across the spine. The tree is an H along the
# spine: a trunk from the clk port down the channel between u_tile5 and
# u_tile6 to the spine's middle, a branch to the middle of each half, one to
# each column, and one cell per column between its two pins. Every pin is
# thus four cells and the same length of wire from the trunk's end.
#
# The trunk's cells set the common delay. Their number is chosen so that a
# tile pin plus the tile's own insertion delay lands on the arrival to which
# the register tree was balanced. The session must have the slow corner, the
# SDC and propagated clocks, with the tile pins taken off the clock net.

proc tree_site {x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set snapped [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
    return [list $snapped $row_y [$row getOrient]]
  }
  error "tile tree: no row at y [ord::dbu_to_microns $y] um"
}

# The nearest site in the row that no fixed cell covers (the bus repeaters
# stand in every row of the spine), looking both ways in turn
proc tree_free_x {x y width} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set site [ord::microns_to_dbu 0.054]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "tile tree: no free site within 400 sites of x [ord::dbu_to_microns $x] um"
}

proc tree_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  lassign [tree_site [expr {$x - $width / 2}] $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation [tree_free_x $site_x $site_y $width] $site_y
  $inst setPlacementStatus FIRM
  return $net
}

proc tree_pin_box {inst} {
  set box [[$inst findITerm clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the tree with the given number of trunk cells; returns the trunk's
# instances so that a rebuild can remove them.
proc tile_tree_build {tiles trunk_count cell} {
  set block [ord::get_db_block]

  # pins by column
  set columns {}
  foreach tile $tiles {
    lassign [tree_pin_box $tile] x y
    dict lappend columns $x [list $tile $y]
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    error "tile tree: the tile pins stand in [llength $xs] columns, not 4"
  }
  set spine_y 0
  foreach x $xs {
    set pair [dict get $columns $x]
    if {[llength $pair] != 2} {
      error "tile tree: [llength $pair] tile pins at x [ord::dbu_to_microns $x] um"
    }
    set spine_y [expr {$spine_y + ([lindex $pair 0 1] + [lindex $pair 1 1]) / 8}]
  }
  set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
  set middle_x [expr {($west_x + $east_x) / 2}]

  # trunk from the clk port to the spine's middle
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set top_y [expr {[$port_box yMin] - [ord::microns_to_dbu 3.0]}]
  set input $port_net
  set trunk {}
  for {set i 0} {$i < $trunk_count} {incr i} {
    set y [expr {$top_y - ($top_y - $spine_y) * $i / $trunk_count}]
    set input [tree_cell clktile_trunk_$i $cell $middle_x $y $input]
    lappend trunk clktile_trunk_$i
  }

  # H along the spine
  set middle [tree_cell clktile_middle $cell $middle_x $spine_y $input]
  set west [tree_cell clktile_west $cell $west_x $spine_y $middle]
  set east [tree_cell clktile_east $cell $east_x $spine_y $middle]
  foreach x $xs index {0 1 2 3} {
    set branch [expr {$index < 2 ? $west : $east}]
    set column [tree_cell clktile_column_$index $cell $x $spine_y $branch]
    foreach entry [dict get $columns $x] {
      [[lindex $entry 0] findITerm clk] connect $column
    }
  }
  return $trunk
}

proc tile_tree_remove {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clktile_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

proc tile_tree_arrivals {tiles} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach tile $tiles {
    set time [balance_arrival [get_pins [$tile getName]/clk]]
    if {$time eq ""} {
      error "tile tree: no clock arrival at [$tile getName]/clk"
    }
    lappend times $time
  }
  return $times
}

# The trunk grows or shrinks by whole cells until the tiles' mean, with the
# tile's insertion delay, is nearest the target.
proc tile_tree {target tile_insertion cell first_count} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "nce_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    error "tile tree: [llength $tiles] tiles, not 8"
  }
  set count $first_count
  set tried {}
  while 1 {
    tile_tree_remove
    tile_tree_build $tiles $count $cell
    set times [tile_tree_arrivals $tiles]
    set mean [expr {[tcl::mathop::+ {*}$times] / 8.0}]
    set error [expr {$mean + $tile_insertion - $target}]
    puts [format "tile tree: %d trunk cells, tile pins %.1f to %.1f ps, mean + insertion %.1f ps against %.1f ps" \
      $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean + $tile_insertion}] $target]
    dict set tried $count [expr {abs($error)}]
    set next [expr {$error < 0 ? $count + 1 : $count - 1}]
    if {$next < 1 || [dict exists $tried $next]} break
    set count $next
  }
  # the best count of those tried
  set best $count
  dict for {tried_count miss} $tried {
    if {$miss < [dict get $tried $best]} {
      set best $tried_count
    }
  }
  if {$best != $count} {
    tile_tree_remove
    tile_tree_build $tiles $best $cell
    set times [tile_tree_arrivals $tiles]
  }
  foreach tile $tiles time $times {
    puts [format "tile tree: %s/clk %.1f ps at SS" [$tile getName] $time]
  }
  return $best
}
