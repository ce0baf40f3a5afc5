# Check a placed nce_top against its floorplan targets; exits 1 on any miss

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scripts [file dirname [file normalize [info script]]]
set misses 0

proc judge {passed what} {
  if {$passed} {
    puts "pass  $what"
  } else {
    puts "MISS  $what"
    incr ::misses
  }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Mean position of an instance's signal pins, in microns.
proc pin_centre {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set xs [expr {$xs + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set ys [expr {$ys + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
judge [expr {$aspect >= 1.9 && $aspect <= 2.1}] \
  [format "outline %.1f x %.1f um, aspect %.2f (1.9 to 2.1)" $die_width $die_height $aspect]

# tiles
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    nce_tile { lappend tiles $inst }
    fakeram_256x64 { lappend rams $inst }
  }
}
judge [expr {[llength $tiles] == 8}] "[llength $tiles] tiles (8)"
judge [expr {[llength $rams] == 4}] "[llength $rams] SRAMs (4)"

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rows [dict create south {} north {}]
foreach tile $tiles {
  set box [$tile getBBox]
  dict lappend rows [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "south" : "north"}] $tile
}

set array_left Inf
set array_right -Inf
foreach side {south north} orient {R0 MX} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $side]]
  judge [expr {[llength $row] == 4}] "$side row holds [llength $row] tiles (4)"
  set previous ""
  foreach tile $row {
    set box [$tile getBBox]
    set array_left [expr {min($array_left, [um [$box xMin]])}]
    set array_right [expr {max($array_right, [um [$box xMax]])}]
    judge [expr {[$tile getOrient] eq $orient}] "[$tile getName] is [$tile getOrient] ($orient)"
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pins_y [lindex [pin_centre $tile] 1]
    set faces [expr {$pins_y > $middle ? "north" : "south"}]
    set wanted [expr {$side eq "south" ? "north" : "south"}]
    judge [expr {$faces eq $wanted}] "[$tile getName] pins face $faces ($wanted, the spine)"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      judge [expr {$gap > 0 && $gap <= 10.0}] \
        [format "channel %s to %s %.2f um (0 to 10)" [$previous getName] [$tile getName] $gap]
    }
    set previous $tile
  }
}
set south_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows south] {[$tile getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile [dict get $rows north] {[$tile getBBox] yMin}]]
set spine [um [expr {$north_bottom - $south_top}]]
judge [expr {$spine >= 30.0 && $spine <= 50.0}] [format "spine %.1f um high (30 to 50)" $spine]

# SRAMs: input pair in the west column, output pair in the east, pins facing each other
foreach {prefix column} {u_in_buffer west u_out_buffer east} {
  set pair {}
  foreach ram $rams {
    if {[string match $prefix* [$ram getName]]} { lappend pair $ram }
  }
  judge [expr {[llength $pair] == 2}] "[llength $pair] SRAMs under $prefix (2)"
  if {[llength $pair] != 2} continue
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  foreach ram $pair wanted {east west} {
    set box [$ram getBBox]
    if {$column eq "west"} {
      set inside [expr {[um [$box xMax]] < $array_left}]
    } else {
      set inside [expr {[um [$box xMin]] > $array_right}]
    }
    judge $inside "[$ram getName] lies in the $column column"
    judge [expr {[$ram getOrient] in {R0 MY MX R180}}] "[$ram getName] is [$ram getOrient] (pins on a side edge)"
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set faces [expr {[lindex [pin_centre $ram] 0] > $middle ? "east" : "west"}]
    judge [expr {$faces eq $wanted}] "[$ram getName] pins face $faces ($wanted, its partner)"
  }
}

# pins by edge
set sides {
  west  {s_axis_* chest_in*}
  east  {m_axis_* chest_out*}
  north {apb_* clk pclk rst_n presetn scan_* test_mode}
}
set top_layer 7
set wrong {}
set high {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_layer} { lappend high "$name ($layer)" }
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $wanted} { lappend wrong "$name ($side, wanted [expr {$wanted eq "" ? "none" : $wanted}])" }
    }
  }
}
judge [expr {[llength $wrong] == 0}] "every pin on its edge [lrange $wrong 0 4]"
judge [expr {[llength $high] == 0}] "no pin above M$top_layer [lrange $high 0 4]"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
judge [expr {abs($clock_x - $die_width / 2) <= 10.0}] \
  [format "clk pin at x = %.1f um, over the array's centre (%.1f)" $clock_x [expr {$die_width / 2}]]

# routing layers in the flow's settings and the layout
foreach script [glob $scripts/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {line lower upper} [regexp -all -inline {set_routing_layers\s+-\w+\s+M(\d)-M(\d)} $text] {
    judge [expr {$upper <= $top_layer}] "[file tail $script]: $line"
  }
}
set routed_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [string range [[$shape getTechLayer] getName] 1 end] > $top_layer} {
      incr routed_high
    }
  }
}
judge [expr {$routed_high == 0}] "no signal wire above M$top_layer ($routed_high found)"
set supply_top 0
set supply [$block findNet VDD]
foreach swire [expr {$supply eq "NULL" ? {} : [$supply getSWires]}] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} {
      set supply_top [expr {max($supply_top, [string range [[$wire getTechLayer] getName] 1 end])}]
    }
  }
}
judge [expr {$supply_top == 9}] "supply grid reaches M$supply_top (M9)"

if {$misses} {
  puts "$misses misses"
  exit 1
}
puts "all targets met"
