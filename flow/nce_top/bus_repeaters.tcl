# nce_top channel-estimate bus repeaters
#
# Stage A stands at the west edge and stage B at the east edge, each flop in
# the row of its pin. Between them each bit runs about 770 um, through the
# spine, the only way across the tile array. Left to the placer's repair, the
# repeaters went wherever the pins' rows led, up to 30 um into the channels
# between tiles, where four BUFx12f drew the VSS drop of run top-ports, and
# the wire between them detoured through the spine: 23 pins missed 320 ps of
# slew at SS. Here every bit gets a repeater in each of a set of columns, at
# fixed points in the spine, one lane per bit in bit order.
#
# The number of columns comes from the hop that keeps the far end's slew at
# 90% of the limit at SS (doc/top_flow.rst, "Channel-estimate bus"). Within a
# column, the bits of one row are spread over several sub-columns, so that
# their pins and vias don't stack.

proc bus_site {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    return [list [expr {$row_x + round(double($x - $row_x) / $site) * $site}] $row_y [$row getOrient] $site]
  }
  error "bus repeaters: no row at y [ord::dbu_to_microns $y] um"
}

# A free spot in the row, nearest x, clear of the fixed cells (tap cells and
# repeaters already placed) in bus_taken
proc bus_free_x {row_y x width site} {
  set taken [expr {[dict exists $::bus_taken $row_y] ? [dict get $::bus_taken $row_y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear 1
      foreach span $taken {
        lassign $span low high
        if {$candidate < $high && $candidate + $width > $low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend ::bus_taken $row_y [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  error "bus repeaters: no free site within 200 sites of x [ord::dbu_to_microns $x] um"
}

# One repeater in front of the load pin, fixed at the nearest free site;
# returns the repeater's input, the next load up the chain.
proc bus_insert {load cell name x y} {
  set made [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $load]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  if {$made eq ""} {
    error "bus repeaters: $name was not made"
  }
  set repeater [sta::sta_to_db_inst $made]
  $repeater rename $name
  lassign [bus_site $x $y] site_x site_y orient site
  $repeater setOrient $orient
  $repeater setLocation [bus_free_x $site_y $site_x [[$repeater getMaster] getWidth] $site] $site_y
  $repeater setPlacementStatus FIRM
  set_dont_touch [get_nets -of_objects $load]
  return [get_pins [get_full_name $made]/A]
}

proc bus_repeaters {cell hop first_offset sub_columns sub_pitch} {
  set block [ord::get_db_block]
  set ::bus_taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::bus_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # the two stages' flops, bit by bit
  set stage_a {}
  set stage_b {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_chest_(a|b)[./]q\[(\d+)\]} $name -> stage bit]} continue
    dict set stage_$stage $bit $inst
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp {^u_chest_b/q\\?\[(\d+)\\?\][^/]*/D$} [get_full_name $pin] -> bit]} {
      dict set data_pins $bit $pin
    }
  }
  if {[dict size $stage_a] != 512 || [dict size $stage_b] != 512 || [dict size $data_pins] != 512} {
    error "bus repeaters: [dict size $stage_a] stage A and [dict size $stage_b] stage B flops\
      ([dict size $data_pins] data pins), not 512 each"
  }

  # spine and columns
  set south [$block findInst u_tile0]
  set north [$block findInst u_tile4]
  set margin [ord::microns_to_dbu 2.2]
  set lane_low [expr {[[$south getBBox] yMax] + $margin}]
  set lane_high [expr {[[$north getBBox] yMin] - $margin}]
  lassign [[dict get $stage_a 0] getLocation] west_x
  lassign [[dict get $stage_b 0] getLocation] east_x
  set start_x [expr {$west_x + [ord::microns_to_dbu $first_offset]}]
  set length [ord::dbu_to_microns [expr {$east_x - $start_x}]]
  set hops [expr {int(ceil($length / $hop))}]
  puts [format "bus repeaters: %.1f um from the first repeater to stage B, %d hops of %.1f um, %d columns of %s" \
    $length $hops [expr {$length / $hops}] $hops $cell]

  # lanes and rows
  set row_slots {}
  set placed 0
  for {set bit 0} {$bit < 512} {incr bit} {
    set flop_b [dict get $stage_b $bit]
    set net [[$flop_b findITerm D] getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$loads != 1 || ![string match u_chest_a* $driver]} {
      error "bus repeaters: bit $bit of stage B reads a net with $loads loads driven by '$driver'"
    }
    set lane [expr {$lane_low + ($lane_high - $lane_low) * ($bit + 0.5) / 512}]
    lassign [bus_site $west_x $lane] site_x row_y orient
    set slot [expr {[dict exists $row_slots $row_y] ? [dict get $row_slots $row_y] : 0}]
    dict incr row_slots $row_y
    if {$slot >= $sub_columns} {
      error "bus repeaters: more than $sub_columns bits in the row at [ord::dbu_to_microns $row_y] um"
    }
    set shift [expr {($slot - ($sub_columns - 1) / 2.0) * $sub_pitch}]

    # from stage B back to stage A, the last one beside stage A's flop
    set load [dict get $data_pins $bit]
    for {set column [expr {$hops - 1}]} {$column >= 1} {incr column -1} {
      set x [expr {$start_x + ($east_x - $start_x) * $column / $hops + [ord::microns_to_dbu $shift]}]
      set load [bus_insert $load $cell chest_rep_${column}_$bit $x $row_y]
    }
    lassign [[dict get $stage_a $bit] getLocation] flop_x flop_y
    set load [bus_insert $load $cell chest_rep_0_$bit $start_x $flop_y]
    set_dont_touch [get_nets -of_objects $load]
    incr placed $hops
  }
  puts "bus repeaters: $placed placed, [dict size $row_slots] rows used"
}
