# nce_top: trim of the tile clock tree on the routed wires
#
# The tile tree (tile_tree.tcl) gives each tile clk pin the same cells and
# the same planned wire, and placement estimates put the eight pins within
# 1.3 ps. The router does not keep the plan: on run top-tiletree the west
# branch's net came out at 20.5 fF against the east's 18.8 fF, and the west
# pins were about 10 ps later than the east (15.3 ps spread at SS, 13.3 ps
# at FF, against the project's 10 ps). The trim swaps the flavour (L or SL,
# one footprint, so every wire stays) of the branch and column cells below
# the trunk, one cell at a time, while the spread falls.
#
# The session holds both corners, and the late arrival is read at each, as
# the project's clock check reads it. annotate is the command that reads the
# routed parasitics again after a swap, which drops those of the cell's
# nets.

proc tile_trim_arrivals {} {
  sta::find_requireds
  set result {}
  foreach pin [get_pins -quiet */clk -filter "direction == input"] {
    set inst [$pin instance]
    if {[get_name [$inst liberty_cell]] ne "nce_tile"} continue
    # one late path per corner; SS is the later of the two
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      lappend times [expr {[[$paths next] arrival] * 1e12}]
    }
    $paths finish
    if {[llength $times] != 2} {
      error "tile trim: [llength $times] clock arrivals at [get_full_name $pin], not one per corner"
    }
    dict set result [get_full_name $pin] [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
  }
  if {[dict size $result] != 8} {
    error "tile trim: [dict size $result] tile clock pins found, not 8"
  }
  return $result
}

# {SS spread, FF spread}
proc tile_trim_spreads {arrivals} {
  set ss {}
  set ff {}
  dict for {pin times} $arrivals {
    lappend ss [lindex $times 0]
    lappend ff [lindex $times 1]
  }
  return [list [expr {[tcl::mathfunc::max {*}$ss] - [tcl::mathfunc::min {*}$ss]}] \
            [expr {[tcl::mathfunc::max {*}$ff] - [tcl::mathfunc::min {*}$ff]}]]
}

proc tile_trim_cost {arrivals} {
  return [tcl::mathfunc::max {*}[tile_trim_spreads $arrivals]]
}

proc tile_trim_report {file label arrivals} {
  lassign [tile_trim_spreads $arrivals] ss ff
  puts $file [format "%s: spread %.1f ps at SS, %.1f ps at FF" $label $ss $ff]
  dict for {pin times} $arrivals {
    puts $file [format "  %-14s %7.1f ps at SS  %7.1f ps at FF" $pin {*}$times]
  }
}

# Swaps the trim made, as {instance old new}
proc tile_trim {annotate report} {
  set cells {}
  foreach name {clktile_west clktile_east clktile_column_0 clktile_column_1 clktile_column_2 clktile_column_3} {
    if {[get_cells -quiet $name] eq ""} {
      error "tile trim: no cell $name"
    }
    lappend cells $name
  }
  set file [open $report w]
  set arrivals [tile_trim_arrivals]
  tile_trim_report $file "routed" $arrivals
  set cost [tile_trim_cost $arrivals]
  set swaps {}
  # At most four swaps; each trial reads the parasitics again (about 40 s).
  # A swap is kept where it lowers the larger of the two spreads by 0.1 ps:
  # on run top-tiletree the west branch's cell took it from 15.3 to 10.3 ps
  # (the FF spread), and column 0's from there to 9.9 ps.
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_cost $cost
    foreach name $cells {
      if {$name in [lmap swap $swaps {lindex $swap 0}]} continue
      set inst [get_cells $name]
      set old [get_name [$inst liberty_cell]]
      if {[string match *_SL $old]} {
        set new [string range $old 0 end-2]L
      } else {
        set new [string range $old 0 end-1]SL
      }
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      eval $annotate
      set trial [tile_trim_cost [tile_trim_arrivals]]
      puts $file [format "  try %s %s -> %s: %.1f -> %.1f ps" $name $old $new $cost $trial]
      # The next trial's read restores the parasitics of this undo.
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      if {$trial < $best_cost - 0.1} {
        set best [list $name $old $new]
        set best_cost $trial
      }
    }
    if {$best eq ""} {
      eval $annotate
      break
    }
    lassign $best name old new
    replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
    eval $annotate
    lappend swaps $best
    set cost $best_cost
    puts $file [format "swap %s %s -> %s" $name $old $new]
  }
  set arrivals [tile_trim_arrivals]
  tile_trim_report $file "trimmed, [llength $swaps] swaps" $arrivals
  close $file
  lassign [tile_trim_spreads $arrivals] ss ff
  puts [format "tile trim: %d swaps, spread %.1f ps at SS, %.1f ps at FF" [llength $swaps] $ss $ff]
  return $swaps
}
