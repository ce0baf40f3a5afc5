# nce_top bump array and sign-off's feed points
#
# A checkerboard of 16 um pads at a pitch of 40 um, VDD where column and row
# add up to an even number. Each pad is centred 2 um east of a VDD strap, so
# that it covers two M9 straps of either net. The feed points for sign-off lie
# on the pad's own straps, at its centre line and 6 um either side of it,
# wherever the strap reaches: the straps of the two nets end at different
# heights, and a point past a strap's end lies on no wire of its net.
#
# Reads the grid's database (3_pdn.odb) and writes power_sources.toml beside
# it; make top-power-sources copies that into signoff/.

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# {x y_low y_high} of each M9 strap of the net, in um
proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  if {![llength $straps]} {
    error "power_sources: $net has no M9 strap"
  }
  return [lsort -real -index 0 $straps]
}

set bump_pitch 40.0
set bump_size 16.0
set bump_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set centred_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_x0 ""
foreach strap [m9_straps VDD] {
  set strap_x [lindex $strap 0]
  if {$bump_x0 eq "" || abs($strap_x + 2.0 - $centred_x) < abs($bump_x0 - $centred_x)} {
    set bump_x0 [expr {$strap_x + 2.0}]
  }
}
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# A point must lie this far inside its strap's end.
set inset 0.1
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps [m9_straps $net]
  set points {}
  set dropped 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} continue
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set on_pad 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $bump_size / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $low + $inset || $point_y > $high - $inset} {
            incr dropped
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr on_pad
        }
      }
      if {!$on_pad} {
        error "power_sources: the $net pad at ($x, $y) reaches no M9 strap of its net"
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] feed points, $dropped past a strap's end left out"
}
close $sources
