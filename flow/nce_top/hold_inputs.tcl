# nce_top hold delay on the data inputs, placed at the capturing register
#
# The inputs are budgeted from the mean clock arrival with -min 0, and the
# SDC's 5% derates on an insertion delay of about 780 ps at SS leave each
# input path a narrow window: at least about 120 ps at SS (85 at FF) for
# hold, at most about 280 ps at SS for setup. The resizer's hold repair put
# its cells before and after the port buffer, on the wire from the die's edge,
# where an HB4xp67 took up to 128 ps at SS, and overran the window.
#
# Here each endpoint that an input reaches with too little hold slack gets
# delay cells right in front of its pin, placed at the pin, one at a time
# until hold (worst of the corners) reaches the margin. When a cell takes
# setup at SS below the floor, it is swapped for the next smaller delay cell,
# down to BUFx2; an endpoint where even that breaks the floor is listed.
#
# The session must have both corners, the SDC with the built tree and
# placement parasitics.

set ::hold_inputs_count 0
set ::hold_inputs_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_L}

proc hold_inputs_driver {pin} {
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

proc hold_inputs {prefix ports margin floor max_cells} {
  set ends [find_timing_paths -from $ports -path_delay min -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin]
  puts "hold_inputs: [llength $ends] endpoints below $margin ps from the inputs"
  # Paths die with the first change to the netlist: keep the pins only
  set pins {}
  foreach end $ends {
    lappend pins [$end pin]
  }
  set short {}
  set added 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set cells 0
    while {[get_property $pin slack_min] < $margin && $cells < $max_cells} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr ::hold_inputs_count
      set cell_name ${prefix}_$::hold_inputs_count
      insert_buffer -buffer_cell [lindex $::hold_inputs_cells 0] -load_pins [list $name] -location [list $x $y] \
        -buffer_name $cell_name -net_name ${prefix}net_$::hold_inputs_count
      incr cells
      incr added
      # The cell is made in the pin's module, so it is found as the pin's driver
      set inst [[hold_inputs_driver $pin] instance]
      set fits 0
      foreach cell $::hold_inputs_cells {
        if {[get_name [$inst liberty_cell]] ne $cell} {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        }
        if {[get_property $pin slack_max] >= $floor} {
          set fits 1
          break
        }
      }
      if {!$fits} {
        lappend short $name
        break
      }
    }
  }
  puts "hold_inputs: $added cells on [llength $pins] endpoints"
  foreach name $short {
    puts [format "hold_inputs: setup at %s below %.1f ps before hold reached %.1f ps" $name $floor $margin]
  }
  return $added
}

# After legalization and a new estimate, the delay cells on input paths that
# miss setup are made as fast as hold allows, one cell at a time from the pin
# back: the fastest of BUFx2 and HB1xp67 to HB4xp67 that keeps hold at the
# margin. The cells were chosen with light loads, and legalization spreads
# them, so they come out slower than chosen (three HB4xp67 left one input
# +58 ps of hold at FF and -59 ps of setup at SS). Cells of this file and the
# resizer's hold buffers (both named hold*) are trimmed.
proc hold_inputs_trim {ports margin} {
  set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  set pins {}
  foreach end $ends {
    lappend pins [$end pin]
  }
  set order [lreverse $::hold_inputs_cells]
  set changed 0
  foreach pin $pins {
    set cells {}
    set current $pin
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [hold_inputs_driver $current]
      if {$driver eq ""} break
      set inst [$driver instance]
      if {![string match hold* [lindex [split [get_full_name $inst] /] end]]} break
      lappend cells $inst
      set current [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
    foreach inst $cells {
      set original [get_name [$inst liberty_cell]]
      foreach cell $order {
        if {$cell eq $original} break
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        if {[get_property $pin slack_min] >= $margin} {
          incr changed
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
      }
    }
  }
  puts "hold_inputs_trim: $changed cells made faster on [llength $pins] endpoints that miss setup"
  return $changed
}
