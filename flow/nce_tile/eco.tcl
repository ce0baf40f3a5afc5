# nce_tile timing ECO on the routed database
#
# The routed tile misses setup at SS by a few ps on a handful of endpoints
# (runs/tile_route.rst). The ECO works in two steps, each only when needed:
#
#  1. Flavour swaps (LVT to SLVT) of cells on the failing paths. A swap keeps
#     the cell's footprint and pins, so the wires stay as they are. Each swap
#     is kept only if total negative slack at SS improves and the worst hold
#     slack at SS and FF stays at or above the hold floor; otherwise it is
#     undone. An unchecked swap pass had taken setup to -0.17 ps and hold at
#     FF to -10.6 ps.
#  2. If setup still misses: repair_timing with every move, hold repair,
#     legalization, and the router again on the nets whose pins changed or
#     moved. The flow then stops at eco_apply.tcl, which takes swaps only.
#
# Timing is read from the routed wires, extracted here, at both corners.
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_route.odb
tile_read_corners
tile_read_sdc $sdc_file
tile_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tile_read_sdc $sdc_file

# Parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
# A swap drops the extracted parasitics of the cell's nets, and the timer
# then reads them as bare (the first version of this stage saw +3.6 ps of
# setup and +8.4 ps of hold where extraction after fill found -8.5 ps and
# -16.0 ps). The SPEF is therefore read again after every swap and undo; the
# wires don't change, so it stays exact.
proc eco_annotate {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::build/5_route.spef
  }
}
eco_annotate

# Targets, in ps: setup margin at SS, and the floor for hold at SS and FF
set setup_margin 2.0
set hold_floor 8.0
set reports $build/reports
file mkdir $reports

proc eco_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc eco_tns {} { return [expr {[sta::total_negative_slack_cmd max] * 1e12}] }
proc eco_hold {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }
proc eco_status {label} {
  puts [format "eco %-24s setup WNS %8.2f ps  TNS %9.2f ps  hold %7.2f ps" \
    $label [eco_wns] [eco_tns] [eco_hold]]
}
eco_status routed
set start_hold [eco_hold]
set floor [expr {min($hold_floor, $start_hold)}]

# Step 1: flavour swaps checked for hold
# Candidates are the LVT cells on the worst path to each failing endpoint,
# taken in the order of how many of those paths they lie on.
proc eco_candidates {margin} {
  set count {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 \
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
      set cell [get_name $lib_cell]
      if {![string match *_ASAP7_75t_L $cell]} continue
      # Cells of the clock tree stay: a swap there moves the clock of every
      # register below it.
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

# No incremental global routing is opened around the swaps: closing it
# reroutes the swapped cells' nets and drops their detailed wires (a first
# version left 16 nets without wires, among them three clock leaves).
set swapped {}
set rejected {}
while {[eco_wns] < $setup_margin && [llength $swapped] < 200} {
  set accepted 0
  foreach item [eco_candidates $setup_margin] {
    set name [lindex $item 0]
    if {$name in $rejected || $name in $swapped} continue
    set inst [get_cells $name]
    set old_cell [get_name [$inst liberty_cell]]
    set new_cell [string range $old_cell 0 end-1]SL
    if {[get_lib_cells -quiet */$new_cell] eq ""} {
      lappend rejected $name
      continue
    }
    set tns [eco_tns]
    set wns [eco_wns]
    replace_cell $inst [lindex [get_lib_cells */$new_cell] 0]
    eco_annotate
    set hold [eco_hold]
    set new_tns [eco_tns]
    set new_wns [eco_wns]
    set better [expr {$new_tns > $tns + 0.01 || ($new_tns >= $tns && $new_wns > $wns + 0.01)}]
    if {$better && $hold >= $floor} {
      lappend swapped $name
      puts [format "eco swap %s %s -> %s: WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps, hold %.2f ps" \
        $name $old_cell $new_cell $wns $new_wns $tns $new_tns $hold]
      set accepted 1
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$old_cell] 0]
    eco_annotate
    lappend rejected $name
    puts [format "eco undo %s %s: WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps, hold %.2f ps" \
      $name $old_cell $wns $new_wns $tns $new_tns $hold]
  }
  if {!$accepted} break
}
eco_status "after [llength $swapped] swaps"

# Step 1b: slew, by flavour swaps of the drivers
# Sign-off holds every pin to the Liberty limit of 320 ps at SS, TT and FF.
# On run 0726e1dd ten pins of one net in the divider (78 loads, driven by a
# BUFx10 in LVT) read 308 ps at SS and up to 324 ps at FF in sign-off after
# this stage had passed. Here the limit is tightened by 5% for the session;
# the LVT driver of each net with a pin over it swaps to SLVT, kept only
# where that net's worst slew falls, setup stays at its margin (or where it
# was, if lower) and hold at its floor.
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]
set slew_report $reports/5_eco_slew.txt
# pin -> worst slew in ps, of the pins over the target
proc eco_slew_violators {} {
  report_check_types -max_slew -violators > $::slew_report
  set result {}
  foreach line [split [read [set file [open $::slew_report]]] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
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
set_max_transition $slew_target [current_design]
set violators [eco_slew_violators]
puts "eco: [dict size $violators] pins over [format %.0f $slew_target] ps of slew"
set slew_swaps 0
set drivers {}
dict for {pin slew} $violators {
  set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$pin_object eq ""} {
    error "eco: slew report names a pin that was not found: $pin"
  }
  set net [get_nets -quiet -of_objects $pin_object]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set drivers [get_full_name $inst] [get_full_name $net]
  }
}
dict for {name net_name} $drivers {
  set inst [get_cells $name]
  set old_cell [get_name [$inst liberty_cell]]
  if {![string match *_ASAP7_75t_L $old_cell]} continue
  set new_cell [string range $old_cell 0 end-1]SL
  if {[get_lib_cells -quiet */$new_cell] eq ""} continue
  set net_pins [lmap pin [get_pins -of_objects [get_nets $net_name]] {get_full_name $pin}]
  set before [eco_net_slew $violators $net_pins]
  set wns [eco_wns]
  replace_cell $inst [lindex [get_lib_cells */$new_cell] 0]
  eco_annotate
  set after_violators [eco_slew_violators]
  set after [eco_net_slew $after_violators $net_pins]
  set new_wns [eco_wns]
  set hold [eco_hold]
  set line [format "%s %s -> %s on %s: worst slew %.1f -> %.1f ps, WNS %.2f -> %.2f ps, hold %.2f ps" \
    $name $old_cell $new_cell $net_name $before $after $wns $new_wns $hold]
  if {$after < $before && $new_wns >= min($setup_margin, $wns) && $hold >= $floor} {
    lappend swapped $name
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
set over [llength [dict keys [eco_slew_violators]]]
puts "eco: $over pins over the $slew_limit ps limit"
eco_status "after [llength $swapped] swaps"

# Step 2: repair with every move, then the router on what changed
if {[eco_wns] < 0.0 || [eco_hold] < 0.0} {
  puts "eco: setup or hold still misses, repairing with every move"
  set ::eco_repaired 1
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_floor
  detailed_placement
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  global_connect
  set_thread_count 8
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 12 -verbose 1
  set_thread_count 4
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_route.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route.spef
  }
  eco_status "after repair and routing"
}

# Reports
report_wns > $reports/5_eco_wns.txt
report_tns > $reports/5_eco_tns.txt
report_worst_slack -min > $reports/5_eco_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/5_eco_min.txt
set log [open $reports/5_eco_swaps.txt w]
puts $log [join $swapped \n]
close $log
# Every net with a driver and a load must still have its wires
set bare {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "[llength $bare] nets have no wires after the ECO: [lrange $bare 0 9]"
}
check_antennas -report_file $reports/5_eco_antenna.rpt
# The database of this session is kept for inspection only: with it,
# sign-off's lvs found nine shapes on M2 missing from the GDS, and the same
# swaps made on a fresh read of the routed database passed. eco_apply.tcl
# makes the swaps listed in 5_eco_swaps.txt that way. After the repair step
# the swaps are not all the change, so the flow stops there.
write_db $build/5_eco_session.odb
set marker $reports/5_eco_repaired.txt
file delete $marker
if {[info exists ::eco_repaired]} {
  set file [open $marker w]
  puts $file "the repair step ran; its database is 5_eco_session.odb"
  close $file
}
