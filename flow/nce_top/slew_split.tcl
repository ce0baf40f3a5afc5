# nce_top: a buffer halfway along a net whose far loads miss the slew limit
#
# On run top-guarded, repair_design at global route left in_slots[4] at
# 352 ps of slew against 320 ps at _651_/B: a BUFx2 drove it through about
# 190 um of wire, whose own resistance made most of the slew, so a flavour
# swap of the driver took it only to 332 ps (top ECO, slew step). Here each
# net with a load pin over the limit gets one buffer that drives the loads
# over the limit, placed halfway from the driver to their centre, or where
# the line from there to the loads first leaves the tiles and SRAMs.
#
# The session must have parasitics estimated; the caller estimates them
# again after this. Pins of the tiles are left out: the tile's view has no
# slew limit, and sign-off doesn't hold them to one.

# pin -> worst slew in ps, from the violators' report
proc slew_split_violators {report} {
  report_check_types -max_slew -violators > $report
  set result {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      if {![dict exists $result $pin] || [dict get $result $pin] < $slew} {
        dict set result $pin $slew
      }
    }
  }
  close $file
  return $result
}

proc slew_split_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slew_split_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Returns the number of buffers put in.
proc slew_split {cell tile_master report} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set violators [slew_split_violators $report]
  set nets {}
  dict for {name slew} $violators {
    # A bus pin is found by its name as printed, a flattened name with
    # brackets only with them escaped (as in the ECO's slew step).
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      # a port: its own buffer is the flow's
      if {[get_ports -quiet $name] ne ""} continue
      error "slew_split: the slew report names a pin that was not found: $name"
    }
    set cell_of [[$pin instance] liberty_cell]
    if {$cell_of ne "NULL" && [get_name $cell_of] eq $tile_master} continue
    if {![$pin is_load]} continue
    dict lappend nets [get_full_name [$pin net]] $pin
  }
  if {[dict size $nets] == 0} {
    return 0
  }
  # insert_buffer legalizes each new cell: the session must have run the
  # resizer's repair before, or the legalizer is not set up and stops on a
  # division by zero (pointOffMacro, seen on a session without it).
  set added 0
  dict for {net pins} $nets {
    set driver ""
    set others [[lindex $pins 0] connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_leaf] && [$other is_driver]} {
        set driver $other
      }
    }
    $others finish
    if {$driver eq ""} {
      puts "slew_split: $net has no cell driver, left as it is"
      continue
    }
    lassign [slew_split_center $driver] dx dy
    set lx 0
    set ly 0
    set names {}
    foreach pin $pins {
      lassign [slew_split_center $pin] px py
      incr lx $px
      incr ly $py
      lappend names [get_full_name $pin]
    }
    set lx [expr {$lx / [llength $pins]}]
    set ly [expr {$ly / [llength $pins]}]
    # halfway, or further towards the loads until outside the macros
    for {set t 0.5} {$t <= 1.0} {set t [expr {$t + 0.02}]} {
      set x [expr {int($dx + $t * ($lx - $dx))}]
      set y [expr {int($dy + $t * ($ly - $dy))}]
      if {![slew_split_inside $x $y $boxes]} break
    }
    incr ::slew_split_count
    # The resizer makes the names unique with a suffix of its own.
    insert_buffer -buffer_cell $cell -net $net -load_pins $names \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slewbuf_$::slew_split_count -net_name slewnet_$::slew_split_count
    puts [format "slew_split: %s, driver %s at (%.1f, %.1f), %d loads over the limit, slewbuf_%d* at (%.1f, %.1f)" \
      $net [get_full_name $driver] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] [llength $pins] \
      $::slew_split_count [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
  }
  return $added
}
set ::slew_split_count 0
