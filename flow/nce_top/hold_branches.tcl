# nce_top: hold margin for paths whose clocks part early in the tree
#
# Global-route parasitics misjudge the clock tree's wires by up to about
# 23 ps at FF on a branch: on run top-guarded, the early arrival at the
# registers moved from the global-route reading to the routed one by
# -23.2 to +11.3 ps (279 leaf nets, one register each). Where launch and
# capture clocks share the tree down to a leaf, the two move together; where
# they part near the root, as between a register behind a clock gate (the
# gates hang on the tiles' branch) and one on the register tree, they don't:
# u_beam_select/drain -> word_data had +22.6 ps of hold at global route and
# -14.4 ps routed, and such paths made all 33 of the routed top's misses at
# FF.
#
# Pairs whose clock paths share only the clk port (the register tree and the
# gate-and-tile tree) count from the earlier of their first cells' clock
# inputs.
#
# Each endpoint below a slack of interest gets extra hold uncertainty on its
# capturing clock pin, in proportion to the clock delay that its worst path's
# launch and capture don't share (from the last cell common to both clock
# paths, at FF), up to a cap. The caller runs the hold repair and then takes
# the extra off again (hold_branches_clear).
#
# The session must have both corners, the SDC with the built tree and
# parasitics; the arrivals are early (min) arrivals, in ps.

# The clock pin of a register's instance, or "".
proc hold_branches_clock_pin {inst} {
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return $input
    }
  }
  return ""
}

# The cell pin that drives a pin's net, through the flat connections.
proc hold_branches_driver {pin} {
  set driver ""
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver $other
    }
  }
  $others finish
  return $driver
}

# Driver pins from a register's clock pin up to the root, by full name. A
# chain that reaches a port ends with "port:" and the port's name, followed
# by the clock input pin of the chain's first cell: the register tree and
# the gate-and-tile tree share no cell, only the clk port, and without the
# port the pairs between them were left out (on run top-branches, the gated
# drain registers into word_data got no extra and missed hold routed).
proc hold_branches_chain {clock_pin} {
  set chain {}
  set input $clock_pin
  set driver [hold_branches_driver $input]
  for {set depth 0} {$depth < 64 && $driver ne ""} {incr depth} {
    lappend chain [get_full_name $driver]
    set input [hold_branches_clock_pin [$driver instance]]
    if {$input eq ""} break
    set driver [hold_branches_driver $input]
  }
  if {$input ne "" && $driver eq ""} {
    set port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $input]]
    if {[llength $port] == 1} {
      lappend chain "port:[get_full_name $port]" [get_full_name $input]
    }
  }
  return $chain
}

proc hold_branches_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Whether a list of driver pins holds a clock gate's output
proc hold_branches_gated {names} {
  foreach name $names {
    set cell [[[get_pins $name] instance] liberty_cell]
    if {$cell ne "NULL" && [string match ICG* [get_name $cell]]} {
      return 1
    }
  }
  return 0
}

# Uncommon clock delay of a launch and a capture clock pin, in ps; "" when
# they share no cell (a port, or another clock), and "" too when neither
# part of the clock paths below the last common cell passes a clock gate:
# pairs on the register tree alone moved together on run top-guarded (the
# stage A to stage B bus, whose clocks part near the root, kept its hold
# routed), and a trial that gave them extra margin too put 1,891 hold
# buffers in and took setup from -13.9 to -37.1 ps at global route.
proc hold_branches_uncommon {launch capture} {
  set launch_chain [hold_branches_chain $launch]
  set capture_chain [hold_branches_chain $capture]
  set common ""
  set launch_part {}
  foreach name $launch_chain {
    if {[lsearch -exact $capture_chain $name] >= 0} {
      set common $name
      break
    }
    lappend launch_part $name
  }
  if {$common eq ""} {
    return ""
  }
  set capture_part [lrange $capture_chain 0 [expr {[lsearch -exact $capture_chain $common] - 1}]]
  if {![hold_branches_gated $launch_part] && ![hold_branches_gated $capture_part]} {
    return ""
  }
  if {[string match port:* $common]} {
    # Shared up to the port alone: the base is the earlier of the two first
    # cells' clock inputs, so the shorter wire from the port counts as shared.
    set first_launch [hold_branches_arrival [get_pins [lindex $launch_chain end]]]
    set first_capture [hold_branches_arrival [get_pins [lindex $capture_chain end]]]
    if {$first_launch eq "" || $first_capture eq ""} {
      return ""
    }
    set base [expr {min($first_launch, $first_capture)}]
  } else {
    set base [hold_branches_arrival [get_pins $common]]
  }
  set launch_time [hold_branches_arrival $launch]
  set capture_time [hold_branches_arrival $capture]
  if {$base eq "" || $launch_time eq "" || $capture_time eq ""} {
    return ""
  }
  return [expr {($launch_time - $base) + ($capture_time - $base)}]
}

# The least setup slack over a register's data pins, in ps
proc hold_branches_setup {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# share: extra ps per ps of uncommon delay; cap: the most extra, in ps;
# base: the SDC's hold uncertainty, in ps; setup_room: the setup slack in ps
# that a register must keep beyond the extra; listing: a file that gets one
# line per capturing clock pin given extra (pin, uncommon delay of its worst
# pair, slack at the time, extra), or "". Returns the pins given extra.
proc hold_branches {share cap base slack_max setup_room {listing ""}} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $slack_max]
  # Paths die with the next timing query: keep their pins only
  set pairs {}
  foreach end $ends {
    lappend pairs [list [get_property $end startpoint] [get_property $end endpoint] \
                     [expr {[get_property $end slack] * 1.0}]]
  }
  set extra {}
  set why {}
  set counted 0
  foreach pair $pairs {
    lassign $pair start finish slack
    if {![$start is_leaf] || ![$finish is_leaf]} continue
    set launch [hold_branches_clock_pin [$start instance]]
    set capture [hold_branches_clock_pin [$finish instance]]
    if {$launch eq "" || $capture eq ""} continue
    set uncommon [hold_branches_uncommon $launch $capture]
    if {$uncommon eq ""} continue
    incr counted
    set add [expr {min($cap, $share * $uncommon)}]
    if {$add < 1.0} continue
    # The extra holds every path into the register, from ports too, and the
    # repair then delays them all: a trial without this test put an HB4xp67
    # on m_axis_tready's path to u_axis_out/out_data[37] and took its setup to
    # -31.8 ps. A register with less setup slack on any data pin than the
    # extra and the setup room asked for is left out. With 30 ps of room the
    # repair still put an HB4xp67 of 89.5 ps at SS on the shared end of
    # m_axis_tready's path to out_data[28] (-30.7 ps), so the flow asks 100.
    if {[hold_branches_setup [$finish instance]] < $add + $setup_room} continue
    set key [get_full_name $capture]
    if {![dict exists $extra $key] || [dict get $extra $key] < $add} {
      dict set extra $key $add
      dict set why $key [format "%.1f %.1f" $uncommon $slack]
    }
  }
  set pins {}
  set total 0.0
  dict for {name add} $extra {
    set pin [get_pins $name]
    set_clock_uncertainty -hold [expr {$base + $add}] $pin
    lappend pins $pin
    set total [expr {$total + $add}]
  }
  if {$listing ne ""} {
    set out [open $listing w]
    puts $out "# capturing clock pin, uncommon clock delay (ps), hold slack (ps), extra (ps)"
    dict for {name add} $extra {
      puts $out [format "%s %s %.1f" $name [dict get $why $name] $add]
    }
    close $out
  }
  puts [format "hold_branches: %d endpoints below %.0f ps, %d with a clock gate below the common clock cell, %d capturing clock pins get %.1f ps more on average" \
    [llength $pairs] $slack_max $counted [llength $pins] [expr {[llength $pins] ? $total / [llength $pins] : 0}]]
  return $pins
}

proc hold_branches_clear {pins} {
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
}
