# nce_tile checks on the placed database
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

set design $build/4_place.odb
if {[info exists ::env(TILE_CHECK_DB)]} {
  set design $::env(TILE_CHECK_DB)
}
set chain_count 4
if {[info exists ::env(TILE_CHAINS)]} {
  set chain_count $::env(TILE_CHAINS)
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {ok message} {
  if {$ok} {
    puts "check: ok    $message"
  } else {
    puts "check: MISS  $message"
    incr ::misses
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization
# The tree and hold buffers still come, so placement must stay between 45%
# and the 58% wanted after routing.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]
result [expr {$utilization >= 45 && $utilization <= 58}] \
  [format "utilization %.1f%% (%.0f of %.0f um2), 45 to 58%%" $utilization $cell_area $core_area]

# Keep-outs
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
result [expr {$unplaced == 0}] "$unplaced cells unplaced"
result [expr {$outside == 0}] "$outside cells centred in the margin between die and core"
set rows [llength [$block getRows]]
result [expr {$rows % 2 == 0}] "$rows rows, an even number, so both core edges carry VSS"

# Pin sides
set off_edge {}
set near_corner {}
set clock_offset ""
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$port getNet] getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend off_edge "$name on $layer"
        }
        continue
      }
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x - [$die xMin] < 2 * $dbu || [$die xMax] - $x < 2 * $dbu} {
        lappend near_corner $name
      }
      if {$name eq "clk"} {
        set clock_offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
      }
    }
  }
}
result [expr {![llength $off_edge]}] "signal pins on the north edge, supply pins on M6 [lrange $off_edge 0 4]"
result [expr {![llength $near_corner]}] "no pin within 2 um of a corner [lrange $near_corner 0 4]"
result [expr {$clock_offset ne "" && abs($clock_offset) <= 0.5}] "clk pin [format %.3f $clock_offset] um from the middle of the edge"

# Routing layers
set top [[[ord::get_db] getTech] findLayer M6]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer > 0 && $max_layer <= [$top getRoutingLevel]}] "highest routing layer level $max_layer, M6 is [$top getRoutingLevel]"
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {![llength $high]}] "no supply wire above M6 [lsort -unique $high]"

# Scan chains
# Each chain is traced through the database from scan_in to scan_out, across
# port and repair buffers, and must match the chain list.
proc next_cells {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*} [$port getName]]} {
        lappend found [list port [$port getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set listed {}
set list_file [file join [file dirname $design] scan_chains.txt]
if {[file exists $list_file]} {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) } $line -> chain position name]} {
      dict lappend listed $chain $name
    }
  }
  close $handle
}
result [file exists $list_file] "chain list $list_file"

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set chained 0
set chains 0
for {set chain 0} {$chain < 64} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} break
  set net [$port getNet]
  set path {}
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [next_cells $net]
    if {[llength $next] != 1} {
      puts "check: scan_in\[$chain\] branches or stops after [llength $path] cells: $next"
      break
    }
    lassign [lindex $next 0] kind name inverted
    if {$inverted} {
      puts "check: an inverter stands in chain $chain after [llength $path] cells, which the chain list does not count"
      break
    }
    if {$kind eq "port"} {
      set end $name
    } else {
      lappend path [string map {\\ {}} $name]
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
  }
  set complete [expr {$end eq "scan_out\[$chain\]"}]
  set same [expr {[dict exists $listed $chain] && [dict get $listed $chain] eq $path}]
  result [expr {$complete && $same}] "chain $chain: [llength $path] cells to [expr {$end eq {} ? {nothing} : $end}], [expr {$same ? {as} : {unlike}}] the list"
  if {$complete} {
    incr chains
  }
  incr chained [llength $path]
}
result [expr {$chains == $chain_count}] "$chains chains, $chain_count wanted"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

if {$misses} {
  puts "check: $misses misses in $design"
  exit 1
}
puts "check: all met in $design"
