# nce_tile: the router's last violations, mended on the ECO's database
#
# The router stops after 12 passes and lists what it could not clear in
# reports/5_route_drc.rpt. This stage reads that list. Where none is left the
# database passes through. Otherwise:
#
#  1. A port pin in a violation with the clock net moves along its edge to the
#     nearest track at least 1 um from the clk pin and two tracks from every
#     other pin. The clock net is routed with a non-default rule, whose wider
#     wire on M5 at the clk pin can't keep its spacing to a pin one track away
#     (place_pins put st_idle there, and the router left that one violation).
#  2. Every signal net in a violation loses its wires, incremental global
#     routing gives them new guides, and the router runs again.
#
# The stage fails if the router leaves any violation, or if a violation names
# no signal net.
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_eco.odb
set block [ord::get_db_block]
set reports $build/reports
set_thread_count 8

# The router's list: "violation type: T", "srcs: net:A net:B ...",
# "bbox = (x, y) - (x, y) on Layer L". Any other line stops the stage.
proc drc_fix_read {path} {
  set violations {}
  set file [open $path]
  set current {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {[llength $current]} { lappend violations $current }
      set current [dict create type $type nets {} other {} layer ""]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict lappend current nets $name
        } else {
          dict lappend current other $source
        }
      }
    } elseif {[regexp {^bbox = .* on Layer (\S+)$} $line -> layer]} {
      dict set current layer $layer
    } else {
      close $file
      error "drc_fix: unparsed line in $path: $line"
    }
  }
  close $file
  if {[llength $current]} { lappend violations $current }
  return $violations
}

set violations [drc_fix_read $reports/5_route_drc.rpt]
puts "drc_fix: [llength $violations] violations left by the router"
if {![llength $violations]} {
  write_db $build/5_fix.odb
  return
}

set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

# 1. ports beside the clock pin
set clock_net [[$block findBTerm clk] getNet]
set clock_name [$clock_net getName]
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    error "drc_fix: port [$bterm getName] has [llength $boxes] pin shapes"
  }
  return [lindex $boxes 0]
}
proc centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }

set nets {}
set moved {}
foreach violation $violations {
  set names [dict get $violation nets]
  set signal [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name
  }]
  if {![llength $signal]} {
    error "drc_fix: a violation names no signal net: $violation"
  }
  puts "drc_fix: [dict get $violation type] on [dict get $violation layer]: $signal [dict get $violation other]"
  foreach name $signal {
    dict set nets $name 1
  }
  if {$clock_name ni $signal} continue
  foreach name $signal {
    if {$name eq $clock_name || $name in $moved} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    lappend moved $name
  }
}

if {[llength $moved]} {
  set clock_box [pin_box [$block findBTerm clk]]
  set clock_x [centre_x $clock_box]
  set layer [$clock_box getTechLayer]
  set pitch [$layer getPitch]
  set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 2.0]
  foreach name $moved {
    set bterm [$block findBTerm $name]
    set box [pin_box $bterm]
    if {[$box getTechLayer] ne $layer || [$box yMax] != [$die yMax]} {
      error "drc_fix: $name is not on the clk pin's edge and layer"
    }
    set others {}
    # every pin shape on the same layer and edge, supply pins too
    foreach other [$block getBTerms] {
      if {[$other getName] eq $name} continue
      foreach bpin [$other getBPins] {
        foreach other_box [$bpin getBoxes] {
          if {[$other_box getTechLayer] ne $layer || [$other_box yMax] != [$die yMax]} continue
          lappend others [centre_x $other_box]
        }
      }
    }
    set x [centre_x $box]
    set best ""
    for {set step 1} {$step < 2000 && $best eq ""} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$offset + (($x - $offset) / $pitch + $sign * $step) * $pitch}]
        if {$candidate < [$die xMin] + $margin || $candidate > [$die xMax] - $margin} continue
        if {abs($candidate - $clock_x) < [ord::microns_to_dbu 1.0]} continue
        set clear 1
        foreach other_x $others {
          if {abs($candidate - $other_x) < 2 * $pitch} { set clear 0; break }
        }
        if {$clear} { set best $candidate; break }
      }
    }
    if {$best eq ""} {
      error "drc_fix: no free track for $name"
    }
    set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    set depth [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns [$die yMax]]] \
      -pin_size [list $width $depth] -force_to_die_boundary
    set new_box [pin_box $bterm]
    puts [format "drc_fix: port %s moved from x %.3f to %.3f um (%.3f to %.3f um)" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [centre_x $new_box]] \
      [ord::dbu_to_microns [$new_box xMin]] [ord::dbu_to_microns [$new_box xMax]]]
  }
}

# 2. the nets of the violations are routed again
global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drc_fix: [dict size $nets] nets routed again: [dict keys $nets]"
global_route -end_incremental
file delete -force $reports/5_fix_drc.rpt
detailed_route \
  -output_drc $reports/5_fix_drc.rpt \
  -droute_end_iter 12 \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

if {![file exists $reports/5_fix_drc.rpt]} {
  error "drc_fix: the router wrote no violation list (reports/5_fix_drc.rpt)"
}
set left [drc_fix_read $reports/5_fix_drc.rpt]
if {[llength $left]} {
  error "drc_fix: the router left [llength $left] violations (reports/5_fix_drc.rpt)"
}
check_antennas -report_file $reports/5_fix_antenna.rpt

# Every net with a driver and a load must still have its wires
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "drc_fix: [llength $bare] nets have no wires: [lrange $bare 0 9]"
}
write_db $build/5_fix.odb
