# nce_top clock balancing after the tree builder
#
# The builder balances each clock gate's tree on its own, so the registers
# behind some gates and those on some free-running leaves come out early.
# This pass delays the early leaf nets: for each net that clocks registers,
# the mean arrival of its registers is compared with a target, and a chain of
# buffers is put in front of the net's driver until the mean is within the
# tolerance. A tile's clock pin counts with its own insertion delay (the
# view's max_clock_tree_path), so that the tile's registers are balanced with
# the top's. Nothing is made faster: leaves above the target stay as they are.
#
# The session must have the slow corner loaded, the SDC read and the clocks
# propagated. Arrivals are late rising arrivals in ps, with placement
# parasitics.

proc balance_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  set time [sta::time_sta_ui [$path arrival]]
  # A pin that no clock edge reaches reads as infinite
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# The cell pin that drives a pin's net, found through the flat connections,
# since a net has another name in each module that it passes; "" for a port.
proc balance_flat_driver {pin} {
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

proc balance_clock_input {driver} {
  foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return $input
    }
  }
  return ""
}

# Leaf groups. A net that clocks registers is keyed by the name of its flat
# driver pin and is delayed in front of that driver: {net driver members}. A
# tile's clock pin is a group of its own, delayed right at the pin, since its
# net may also clock a gate or other tiles: {pin pin members}. Each member is
# {pin offset}, where the offset counts on top of the pin's arrival (a tile's
# own insertion delay, else 0).
proc balance_leaves {clock tile_master tile_insertion} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [get_name $cell] eq $tile_master} continue
    set driver [balance_flat_driver $pin]
    if {$driver eq ""} {
      error "no cell drives the clock pin [get_full_name $pin]"
    }
    set key [get_full_name $driver]
    if {![dict exists $leaves $key]} {
      dict set leaves $key [list net $driver {}]
    }
    set entry [dict get $leaves $key]
    dict set leaves $key [lreplace $entry 2 2 [concat [lindex $entry 2] [list [list $pin 0.0]]]]
  }
  # A net that also clocks buffers, clock gates or tiles of other leaves is
  # delayed at its registers instead: a chain in front of its driver delayed
  # those leaves too, and one of them ended 170 ps above the target.
  dict for {key entry} $leaves {
    lassign $entry kind driver members
    if {[balance_mixed $driver $members]} {
      dict set leaves $key [list sinks $driver $members]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set pin [get_pins [$inst getName]/$clock]
    dict set leaves tile:[$inst getName] [list pin $pin [list [list $pin $tile_insertion]]]
  }
  return $leaves
}

proc balance_means {leaves} {
  # The arrival queries below don't update timing themselves
  sta::worst_slack_cmd max
  set means {}
  dict for {net leaf} $leaves {
    set total 0.0
    set count 0
    foreach member [lindex $leaf 2] {
      lassign $member pin offset
      set time [balance_arrival $pin]
      if {$time eq ""} continue
      set total [expr {$total + $time + $offset}]
      incr count
    }
    if {$count} {
      dict set means $net [list [expr {$total / $count}] $count]
    }
  }
  return $means
}

# Target: the arrival below which the given share of clock pins lie
proc balance_target {means share} {
  set entries {}
  set pins 0
  dict for {net entry} $means {
    lappend entries $entry
    incr pins [lindex $entry 1]
  }
  set entries [lsort -real -index 0 $entries]
  set seen 0
  foreach entry $entries {
    incr seen [lindex $entry 1]
    if {$seen >= $share * $pins} {
      return [lindex $entry 0]
    }
  }
  return [lindex $entries end 0]
}

proc balance_report {label means} {
  set times {}
  dict for {net entry} $means {
    lassign $entry mean count
    lappend times $mean
  }
  set total 0.0
  set pins 0
  dict for {net entry} $means {
    lassign $entry mean count
    set total [expr {$total + $mean * $count}]
    incr pins $count
  }
  puts [format "balance %-26s %4d leaves, %5d pins, mean %.1f ps, leaf means %.1f to %.1f ps" $label \
    [llength $times] $pins [expr {$total / $pins}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}

# Whether a driver's net has loads other than the given members
proc balance_mixed {driver members} {
  set names {}
  foreach member $members {
    dict set names [get_full_name [lindex $member 0]] 1
  }
  set mixed 0
  set others [$driver connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] && [$other is_load] && ![dict exists $names [get_full_name $other]]} {
      set mixed 1
    }
  }
  $others finish
  return $mixed
}

# Put one cell in front of a leaf: before the driver of a leaf net, between
# a mixed net and its registers (placed at their centre), or right at a
# tile's clock pin, placed at that driver or pin.
set ::balance_count 0
# Registers that one cell of a sinks leaf may drive lie within this many um
# of the group's first register (Manhattan), so within twice that of each other.
set ::balance_group_um 30.0
proc balance_insert {leaf cell} {
  lassign $leaf kind object members
  if {$kind eq "sinks"} {
    # The registers of a mixed net can lie far apart, and one buffer at
    # their centre then reached some through a long wire: on run top-guarded
    # u_axis_out/count[1] hung 141 um from such a buffer, and its clock slew
    # was 110 ps at TT against 60 ps in sign-off. The registers are grouped
    # so that each lies within balance_group_um of its group's first one,
    # and each group gets a cell of its own at its centre.
    # After an earlier round split them, a leaf's registers can be on
    # several nets: a group takes only registers of its first one's net.
    set points {}
    foreach member $members {
      set pin [lindex $member 0]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend points [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [get_full_name [$pin net]]]
    }
    set limit [ord::microns_to_dbu $::balance_group_um]
    while {[llength $points] > 0} {
      lassign [lindex $points 0] first fx fy upstream
      set group {}
      set rest {}
      foreach point $points {
        lassign $point name px py net
        if {$net eq $upstream && abs($px - $fx) + abs($py - $fy) <= $limit} {
          lappend group $point
        } else {
          lappend rest $point
        }
      }
      set points $rest
      set pins {}
      set x 0
      set y 0
      foreach point $group {
        lassign $point name px py
        lappend pins $name
        incr x $px
        incr y $py
      }
      set count [llength $group]
      incr ::balance_count
      # The newest cell of such a chain drives the group's registers: a
      # BUFx4f there took 50 ps and its wire 40 ps more at SS, and left the
      # leaf 48 ps above the target, so these chains are of BUFx12f.
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $upstream -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name clkbal_$::balance_count -net_name clkbalnet_$::balance_count
    }
    return
  }
  if {$kind eq "net"} {
    set input [balance_clock_input $object]
    set inst [sta::sta_to_db_inst [$object instance]]
  } else {
    set input $object
    set inst [sta::sta_to_db_inst [$object instance]]
  }
  set upstream [$input net]
  set box [[sta::sta_to_db_pin $input] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr ::balance_count
  insert_buffer -buffer_cell $cell -net [get_full_name $upstream] -load_pins [list [get_full_name $input]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbal_$::balance_count -net_name clkbalnet_$::balance_count
}

# Leaf nets upstream of each leaf: a leaf net can also clock the buffer or
# clock gate that drives another leaf, and a delay put in front of the first
# then delays the second too.
proc balance_ancestors {leaves} {
  set ancestors {}
  dict for {key leaf} $leaves {
    lassign $leaf kind object
    set found {}
    if {$kind ne "pin"} {
      set driver $object
    } else {
      set driver [balance_flat_driver $object]
      if {$driver ne "" && [dict exists $leaves [get_full_name $driver]]} {
        lappend found [get_full_name $driver]
      }
    }
    for {set depth 0} {$depth < 64 && $driver ne ""} {incr depth} {
      set input [balance_clock_input $driver]
      if {$input eq ""} break
      set driver [balance_flat_driver $input]
      if {$driver eq ""} break
      if {[dict exists $leaves [get_full_name $driver]]} {
        lappend found [get_full_name $driver]
      }
    }
    dict set ancestors $key $found
  }
  return $ancestors
}

# Clock gates whose leaves are all early are delayed in front of the gate,
# by the least deficit of their leaves: a delay behind the gate clocks the
# gate itself earlier against the registers that drive its enable, and a gate
# so left 260 ps ahead of them missed its check by 57 ps at SS. A gate inside
# another's tree comes after it, with the means read again.
proc balance_gates {leaves} {
  set gates {}
  dict for {key leaf} $leaves {
    lassign $leaf kind object
    if {$kind eq "pin"} continue
    set driver $object
    for {set depth 0} {$depth < 64 && $driver ne ""} {incr depth} {
      set cell [[$driver instance] liberty_cell]
      if {$cell ne "NULL" && [string match ICG* [get_name $cell]]} {
        set inst [$driver instance]
        dict lappend gates [get_full_name $inst] $key
      }
      set input [balance_clock_input $driver]
      if {$input eq ""} break
      set driver [balance_flat_driver $input]
    }
  }
  return $gates
}

proc balance_gate_delays {leaves gates target tolerance cell cell_delay} {
  set added 0
  # outer gates first: they have more leaves
  set order {}
  dict for {gate keys} $gates {
    lappend order [list $gate [llength $keys]]
  }
  set means [balance_means $leaves]
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set gate [lindex $entry 0]
    set least ""
    foreach key [dict get $gates $gate] {
      if {![dict exists $means $key]} continue
      set deficit [expr {$target - [lindex [dict get $means $key] 0]}]
      if {$least eq "" || $deficit < $least} {
        set least $deficit
      }
    }
    if {$least eq "" || $least <= $tolerance} continue
    set cells [expr {int(floor($least / $cell_delay))}]
    set pin [get_pins $gate/CLK]
    for {set i 0} {$i < $cells} {incr i} {
      balance_insert [list pin $pin] $cell
      incr added
    }
    if {$cells} {
      estimate_parasitics -placement
      set means [balance_means $leaves]
    }
  }
  return $added
}

# Rounds: each leaf below the target by more than the tolerance gets as many
# cells as its deficit over the cell's delay, rounded down, at least one. A
# leaf waits for the next round when a leaf upstream of it got cells in this
# one.
proc balance_clock {clock cell cell_delay tile_master tile_insertion share tolerance rounds} {
  set leaves [balance_leaves $clock $tile_master $tile_insertion]
  set means [balance_means $leaves]
  balance_report "before" $means
  set target [balance_target $means $share]
  puts [format "balance target %.1f ps (%.0f%% of clock pins at or below it), tolerance %.1f ps" \
    $target [expr {100 * $share}] $tolerance]
  set gates [balance_gates $leaves]
  set added [balance_gate_delays $leaves $gates $target $tolerance $cell $cell_delay]
  set means [balance_means $leaves]
  balance_report "gates ([dict size $gates], +$added)" $means
  set ancestors [balance_ancestors $leaves]
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set late {}
    dict for {net entry} $means {
      # A leaf delayed at its registers delays nothing downstream
      if {$target - [lindex $entry 0] > $tolerance && [lindex [dict get $leaves $net] 0] ne "sinks"} {
        dict set late $net 1
      }
    }
    set waiting 0
    dict for {net entry} $means {
      lassign $entry mean count
      set deficit [expr {$target - $mean}]
      if {$deficit <= $tolerance} continue
      set wait 0
      foreach upstream [dict get $ancestors $net] {
        if {[dict exists $late $upstream]} {
          set wait 1
        }
      }
      if {$wait} {
        incr waiting
        continue
      }
      set cells [expr {max(1, int(floor($deficit / $cell_delay)))}]
      for {set i 0} {$i < $cells} {incr i} {
        balance_insert [dict get $leaves $net] $cell
        incr added
      }
    }
    estimate_parasitics -placement
    set means [balance_means $leaves]
    balance_report "round $round (+$added, $waiting wait)" $means
    if {$added == 0} break
  }
  return $target
}
