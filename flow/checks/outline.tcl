# Outline, utilization and channels of a level (level, design set by outline.py)

read_db $design
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc verdict {passed name text} {
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Cell areas
# Fillers and decaps fill the rows after routing and are no part of the
# utilization. Tap cells are placed before the logic and count.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$cell_area <= 0 || $free_area <= 0} {
  error "no standard cells or no free core area in $design"
}
set utilization [expr {100 * $cell_area / $free_area}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

if {$level eq "tile"} {
  # Utilization
  # The specification asks for 58% at the end of routing and gives no
  # tolerance. The project's tolerance is 3 points either way.
  set passed [expr {abs($utilization - 58.0) <= 3.0}]
  verdict $passed tile_utilization \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core), 55 to 61%%" $utilization $cell_area $core_area]

  # Aspect
  set ratio [expr {$die_height / $die_width}]
  verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] tile_aspect \
    [format "die %.3f x %.3f um, width:height 1:%.2f, 1:1.8 to 1:2.2" $die_width $die_height $ratio]
} elseif {$level eq "top"} {
  # Aspect
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] top_aspect \
    [format "die %.3f x %.3f um, width:height %.2f:1, 1.8:1 to 2.2:1" $die_width $die_height $ratio]

  # Channels
  # Tiles are grouped into rows by the bottom edge of their outline and
  # sorted from west to east. Each gap between neighbours is a channel.
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "nce_tile"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set tiles [llength [concat {*}[dict values $rows]]]
  set widest 0.0
  set channels {}
  set overlaps 0
  dict for {bottom row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend channels [format "%s-%s %.3f" [$west getName] [$east getName] $gap]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        incr overlaps
      }
    }
  }
  foreach channel $channels {
    puts "channel $channel um"
  }
  set passed [expr {$tiles == 8 && [llength $channels] == 6 && $overlaps == 0 && $widest <= 10.0}]
  verdict $passed top_channels \
    [format "%d tiles in %d rows, %d channels, widest %.3f um, at most 10 um" \
      $tiles [dict size $rows] [llength $channels] $widest]

  # Utilization
  # The specification sets no bar for the top, so the figure is only
  # reported. It is taken over the core less the tiles and SRAMs.
  verdict 1 top_utilization \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less %.0f um2 of macros), no bar" \
      $utilization $cell_area $core_area $macro_area]
} else {
  error "unknown level $level"
}
