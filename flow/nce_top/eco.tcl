# nce_top timing and slew ECO on the routed database
#
# The routed top can miss by a few ps where global-route parasitics were
# optimistic, and a net can break the slew limit once its wires are real (run
# top-resist: setup -10.3 ps, hold -20.7 ps at FF, slews up to 758 ps on the
# bus into stage B). We read the routed wires' parasitics (eco_extract.tcl,
# a session of its own) into a fresh read of the routed database. With
# TOP_ECO_REPAIR=0 only flavour swaps are made, which keep every wire. By
# default the resizer repairs setup, hold and slew instead, the changed cells
# alone are legalized, and the nets whose pins changed lose their wires and
# get new guides; eco_route.tcl then routes those nets and keeps the rest.
#
# A session that made the swaps before the repair (each reads both corners'
# SPEF again) stood at 36 GB 15 minutes into the router of run
# top-eco-repair, so the swaps are left out when the repair follows.
#
# The database is written as 5_eco_placed.odb, without extraction, which
# would drop the router's patches.

source [file join [file dirname [info script]] setup.tcl]
# TOP_ECO_FROM names the routed database and its SPEF (default 5_route),
# TOP_ECO_TO the result (default 5_eco: this stage writes 5_eco_placed.odb).
set from [expr {[info exists ::env(TOP_ECO_FROM)] ? $::env(TOP_ECO_FROM) : "5_route"}]
set to [expr {[info exists ::env(TOP_ECO_TO)] ? $::env(TOP_ECO_TO) : "5_eco"}]
read_db $build/$from.odb
read_corners $root/constraints/nce_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_routing_layers -signal M2-M7 -clock M5-M7
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top.sdc
set reports $build/reports
file mkdir $reports

# Targets, in ps. The port budgets count from a reference register that
# sign-off picks at each corner alone and the flow for both corners at once.
# On the routed database of run top-splice, before its swaps and with the SDC
# read again after the SPEF, the flow read chest_in[166] at -0.8 ps at SS;
# sign-off read -2.5 ps after the swaps, which left that path's cells as they
# were. The two references' late arrivals differ by 1.8 ps. An earlier
# reading, before the SDC was read again, was +6.1 ps. The repair's setup
# target of 10 ps covers that difference with room for the new route. The
# swaps keep the 2 ps target of run top-splice: they are kept only where they
# raise the TNS or, with none left, the WNS, so above 0 ps each one gains a
# fraction of a ps (a trial with a 10 ps target went from +0.1 to +3.1 ps in
# ten swaps, on run top-splice). The hold floor stays low for the same reason
# at the inputs, and the repair asks a few ps more.
set setup_margin 2.0
set setup_repair_margin 10.0
set hold_floor 5.0
set hold_repair_margin 8.0
set repair [expr {![info exists ::env(TOP_ECO_REPAIR)] || $::env(TOP_ECO_REPAIR) ne "0"}]

# A swap drops the extracted parasitics of the cell's nets, and the timer
# would then read them as bare; the SPEF is read again after every swap and
# undo, which is exact, since the wires don't change.
proc eco_annotate {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::build/$::from.spef
  }
}

proc eco_status {label} {
  puts [format "eco %-22s setup WNS %8.2f ps  TNS %9.2f ps  hold %7.2f ps  slew %d  cap %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
proc eco_needed {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12 < $::setup_margin
                || [sta::worst_slack_cmd min] * 1e12 < $::hold_floor
                || [sta::max_slew_violation_count] > 0
                || [sta::max_capacitance_violation_count] > 0}]
}
eco_annotate
# The budgets' reference register is chosen again on the extracted clock
# wires, as sign-off does.
read_sdc $root/constraints/nce_top.sdc
eco_annotate
foreach name [array names ::clock_arrival::chosen] {
  puts "eco: port budgets count from $name"
}
eco_status routed
report_check_types -max_slew -max_capacitance -violators > $reports/${to}_electrical_before.txt

# Step 0: the tile clock pins, trimmed by flavour swaps of the tile tree's
# branch and column cells (tile_trim.tcl), ahead of the timing swaps, which
# then see the clocks as they will be.
source $root/flow/nce_top/tile_trim.tcl
set swaps [tile_trim eco_annotate $reports/${to}_tile_trim.txt]
eco_status "tile trim"

# Step 1: flavour swaps
proc eco_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc eco_tns {} { return [expr {[sta::total_negative_slack_cmd max] * 1e12}] }
proc eco_hold {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }
proc eco_hold_tns {} { return [expr {[sta::total_negative_slack_cmd min] * 1e12}] }

# The cells of one flavour on the worst path to each endpoint below the
# margin, most shared first. Cells of the clock tree stay: a swap there moves
# the clock of every register below it.
proc eco_candidates {side margin suffix} {
  set count {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set seen {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set lib_cell [$inst liberty_cell]
      if {$lib_cell eq "NULL"} continue
      set name [get_full_name $inst]
      if {$name in $seen} continue
      lappend seen $name
      if {![string match *_ASAP7_75t_$suffix [get_name $lib_cell]]} continue
      set clock_cell 0
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set clock_cell 1
        }
      }
      if {$clock_cell} continue
      dict incr count $name
    }
  }
  set ranked {}
  dict for {name n} $count {
    lappend ranked [list $name $n]
  }
  return [lsort -integer -decreasing -index 1 $ranked]
}

set rejected {}
proc eco_swap_pass {side} {
  global setup_margin hold_floor swaps rejected
  if {$side eq "max"} {
    lassign {L SL} from to
    set margin $setup_margin
  } else {
    lassign {SL L} from to
    set margin $hold_floor
  }
  set start_wns [eco_wns]
  set start_hold [eco_hold]
  # Each trial reads the SPEF again (about 40 s at both corners), so a pass
  # tries at most 40 cells.
  set tries 0
  while {[llength $swaps] < 300 && $tries < 40} {
    if {$side eq "max" && [eco_wns] >= $setup_margin} break
    if {$side eq "min" && [eco_hold] >= $hold_floor} break
    set accepted 0
    foreach item [eco_candidates $side $margin $from] {
      set name [lindex $item 0]
      if {$name in $rejected || $name in [lmap swap $swaps {lindex $swap 0}]} continue
      set inst [get_cells $name]
      set old_cell [get_name [$inst liberty_cell]]
      set new_cell [string range $old_cell 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$new_cell] eq ""} {
        lappend rejected $name
        continue
      }
      if {[incr tries] > 40} break
      set before [list [eco_wns] [eco_tns] [eco_hold] [eco_hold_tns]]
      replace_cell $inst [lindex [get_lib_cells */$new_cell] 0]
      eco_annotate
      set after [list [eco_wns] [eco_tns] [eco_hold] [eco_hold_tns]]
      lassign $before wns tns hold hold_tns
      lassign $after new_wns new_tns new_hold new_hold_tns
      if {$side eq "max"} {
        set better [expr {$new_tns > $tns + 0.01 || ($new_tns >= $tns && $new_wns > $wns + 0.01)}]
        set kept [expr {$new_hold >= min($hold_floor, $start_hold)}]
      } else {
        # Hold is judged by its total: the worst endpoint may lie on a path
        # with no SLVT cell, while others improve.
        set better [expr {$new_hold_tns > $hold_tns + 0.01 || ($new_hold_tns >= $hold_tns && $new_hold > $hold + 0.01)}]
        set kept [expr {$new_wns >= min($setup_margin, $start_wns) && $new_tns >= $tns - 0.01}]
      }
      set line [format "%s %s -> %s: WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps, hold %.2f -> %.2f ps, hold TNS %.2f -> %.2f ps" \
        $name $old_cell $new_cell $wns $new_wns $tns $new_tns $hold $new_hold $hold_tns $new_hold_tns]
      if {$better && $kept} {
        lappend swaps [list $name $old_cell $new_cell]
        puts "eco swap $line"
        set accepted 1
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$old_cell] 0]
      eco_annotate
      lappend rejected $name
      puts "eco undo $line"
    }
    if {!$accepted} break
  }
}
# With the second step to follow, the swaps are left to the resizer, whose
# setup repair swaps flavours too (99 of its 100 resizes in the first trial
# of this step, on run top-splice) and takes a fraction of the time.
if {!$repair} {
  eco_swap_pass max
  eco_swap_pass min
}

# Step 1b: slew, by flavour swaps of the drivers (without the second step)
# Sign-off holds every pin to the Liberty limit of 320 ps at SS, TT and FF.
# On run top-guarded, global route left one pin at 352 ps (the OR4 at the
# far end of a 160 um net from a BUFx2 in LVT), which repair_design counted
# as repaired, and the routed top had 20 pins over the limit. As in the tile's ECO, the limit is tightened by 5% for the
# session; the LVT driver of each net with a pin over it swaps to SLVT, kept
# only where that net's worst slew falls, setup stays at its margin (or
# where it was, if lower) and hold at its floor (or where it was). At most
# 40 drivers are tried, since each trial reads the SPEF again.
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]
set slew_report $reports/${to}_slew.txt
# The design-wide limit below reaches the tiles' input pins too, whose view
# has no slew limit and which sign-off doesn't hold to one; on run
# top-guarded, 40 of the first 40 drivers tried fed such pins (test_mode at
# 2.2 ns, scan and dispatch inputs). Pins of tile instances are left out.
set tile_instances [lmap cell [get_cells -quiet -filter "ref_name == nce_tile"] {get_full_name $cell}]
if {[llength $tile_instances] != 8} {
  error "eco: [llength $tile_instances] tile instances found, not 8"
}
# pin -> worst slew in ps, of the pins over the target
proc eco_slew_violators {} {
  report_check_types -max_slew -violators > $::slew_report
  set result {}
  set file [open $::slew_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      if {[string range $pin 0 [expr {[string last / $pin] - 1}]] in $::tile_instances} continue
      if {![dict exists $result $pin] || [dict get $result $pin] < $slew} {
        dict set result $pin $slew
      }
    }
  }
  close $file
  return $result
}
proc eco_net_slew {violators net_pins} {
  set worst 0.0
  foreach pin $net_pins {
    if {[dict exists $violators $pin]} {
      set worst [expr {max($worst, [dict get $violators $pin])}]
    }
  }
  return $worst
}
if {!$repair} {
  set_max_transition $slew_target [current_design]
  set violators [eco_slew_violators]
  puts "eco: [dict size $violators] pins over [format %.0f $slew_target] ps of slew"
  set drivers {}
  dict for {pin slew} $violators {
    # A bus pin of a tile or SRAM is found by its name as printed, a
    # flattened name with brackets only with them escaped.
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} {
      set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {$pin_object ne ""} {
      set net [get_nets -quiet -of_objects $pin_object]
    } else {
      # An output port of the top (scan_out[2] on run top-branches) is
      # reported by its name alone; its net carries the same name.
      set port [get_ports -quiet $pin]
      if {$port eq ""} {
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $pin]]
      }
      if {$port eq ""} {
        error "eco: slew report names a pin that was not found: $pin"
      }
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq ""} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $port]]]
      }
      if {$net eq ""} {
        error "eco: no net found on port $pin"
      }
    }
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      if {[$inst liberty_cell] eq "NULL"} continue
      dict set drivers [get_full_name $inst] [get_full_name $net]
    }
  }
  set slew_swaps 0
  set slew_tries 0
  dict for {name net_name} $drivers {
    set inst [get_cells $name]
    set old_cell [get_name [$inst liberty_cell]]
    if {![string match *_ASAP7_75t_L $old_cell]} continue
    set new_cell [string range $old_cell 0 end-1]SL
    if {[get_lib_cells -quiet */$new_cell] eq ""} continue
    if {[incr slew_tries] > 40} break
    set net_pins [lmap pin [get_pins -of_objects [get_nets $net_name]] {get_full_name $pin}]
    set before [eco_net_slew $violators $net_pins]
    set wns [eco_wns]
    set hold [eco_hold]
    replace_cell $inst [lindex [get_lib_cells */$new_cell] 0]
    eco_annotate
    set after_violators [eco_slew_violators]
    set after [eco_net_slew $after_violators $net_pins]
    set new_wns [eco_wns]
    set new_hold [eco_hold]
    set line [format "%s %s -> %s on %s: worst slew %.1f -> %.1f ps, WNS %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
      $name $old_cell $new_cell $net_name $before $after $wns $new_wns $hold $new_hold]
    if {$after < $before && $new_wns >= min($setup_margin, $wns) && $new_hold >= min($hold_floor, $hold)} {
      lappend swaps [list $name $old_cell $new_cell]
      incr slew_swaps
      set violators $after_violators
      puts "eco slew swap $line"
    } else {
      replace_cell $inst [lindex [get_lib_cells */$old_cell] 0]
      eco_annotate
      puts "eco slew undo $line"
    }
  }
  set violators [eco_slew_violators]
  puts "eco: after $slew_swaps slew swaps, [dict size $violators] pins over [format %.0f $slew_target] ps of slew"
  set_max_transition $slew_limit [current_design]
  puts "eco: [dict size [eco_slew_violators]] pins over the [format %.0f $slew_limit] ps limit"
}
eco_status "after [llength $swaps] swaps"
set log [open $reports/${to}_swaps.txt w]
foreach swap $swaps {
  puts $log [join $swap " "]
}
close $log

# Step 2: repair on the routed wires, unless TOP_ECO_REPAIR is 0
# Every net keeps its wires unless its pins changed: the router that follows
# (eco_route.tcl) routes only the nets left without wires and keeps the rest.

# instance -> {location master}, and net -> the pins it connects
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [eco_net_pins $net]
  }
  return $connections
}

if {[eco_needed] && !$repair} {
  puts "eco: setup, hold, slew or capacitance still miss; TOP_ECO_REPAIR is 0, so the second step is left out"
} elseif {[eco_needed]} {
  set step_start [clock seconds]
  set block [ord::get_db_block]
  set cells_before [eco_cells]
  set connections_before [eco_connections]

  global_route -start_incremental -resistance_aware

  # far flip-flops next to their leaf buffer
  source $root/flow/nce_top/near_leaf.tcl
  move_near_leaf 60.0

  # repair
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10
  repair_design -slew_margin 10 -cap_margin 10
  eco_status repaired

  # legalize the new, resized and moved cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # what changed
  # The nets of a resized cell lose their wires even after a flavour swap,
  # which keeps the pins: the incremental global route takes them off anyway.
  set changes [open $reports/${to}_changes.txt w]
  set dirty {}
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set at [format "(%.3f, %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {![dict exists $cells_before $name]} {
      puts $changes "added $name [$master getName] at $at"
      dict incr counts added
      set pins_moved 1
    } else {
      lassign [dict get $cells_before $name] location old_master
      set pins_moved 0
      if {$location ne [$inst getLocation]} {
        lassign $location old_x old_y
        puts $changes [format "moved %s by %.3f um to %s" $name \
          [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] $at]
        dict incr counts moved
        set pins_moved 1
      }
      if {$old_master ne [$master getName]} {
        puts $changes "resized $name $old_master -> [$master getName]"
        dict incr counts resized
        set pins_moved 1
      }
    }
    if {!$pins_moved} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      puts $changes "removed $name [lindex $cell 1]"
      dict incr counts removed
    }
  }

  # A net whose pins changed (new nets, nets with a new, lost or swapped
  # pin) loses its wires as well, even where none of its cells moved.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections_before $name]
        || [dict get $connections_before $name] ne [eco_net_pins $net]} {
      dict set dirty $name 1
    }
  }
  set stripped 0
  foreach name [lsort [dict keys $dirty]] {
    set net [$block findNet $name]
    puts $changes "net $name routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  close $changes
  puts [format "eco: %d cells added, %d resized, %d moved, %d removed" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts removed]]
  puts "eco: [dict size $dirty] nets to route again ($stripped had wires), listed in ${to}_changes.txt"

  global_route -end_incremental -resistance_aware
  global_connect
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr bare
    }
  }
  puts "eco: $bare nets left without wires for eco_route.tcl"
  puts "eco: repair step took [expr {[clock seconds] - $step_start}] s"
} else {
  puts "eco: nothing misses, the routed database is kept as it is"
}

# The router follows in eco_route.tcl, which starts from this database.
write_db $build/${to}_placed.odb
