# Scan insertion on the database: flop swap and stitching by location
#
# scan_replace fails on ASAP7, so the flops are swapped here. SDFH has only
# QN, so every cell inverts from SI to the next SI and a chain of n cells
# inverts n times. No scan flop has an asynchronous reset, so flops with one
# stay off the chains.

namespace eval scan {
  variable sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}
}

proc scan::options {arguments defaults} {
  set options $defaults
  foreach {key value} $arguments {
    set key [string trimleft $key -]
    if {![dict exists $defaults $key]} {
      error "scan: unknown option -$key, expected one of [dict keys $defaults]"
    }
    dict set options $key $value
  }
  return $options
}

proc scan::port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every DFFHQNx<n> for SDFHx<n> of the same Vt, with SE on the enable
# port and SI open until scan_stitch. Returns the number of swapped flops.
proc scan_swap {args} {
  set options [scan::options $args {enable scan_en exclude {}}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan::port_net $block [dict get $options enable]]

  set targets {}
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
      if {![scan::matches [$inst getName] [dict get $options exclude]]} {
        lappend targets [list $inst SDFH${drive}_$suffix]
      }
    } elseif {[regexp $scan::sequential $master] && ![string match SDF* $master]} {
      dict incr others $master
    }
  }

  foreach target $targets {
    lassign $target inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
  }

  puts "scan_swap: [llength $targets] flops swapped for SDFH"
  dict for {master count} $others {
    puts "scan_swap: $count $master left as they are"
  }
  return [llength $targets]
}

# The port that clocks an instance, through buffers, inverters and clock gates.
proc scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# A flop whose D comes straight from a flop of another clock, or from a port
# named as asynchronous, is the first stage of a synchronizer.
proc scan::first_stage {inst root asynchronous} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach port [$net getBTerms] {
    if {[scan::matches [$port getName] $asynchronous]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]
        && [scan::clock_root $driver] ne $root} {
      return 1
    }
  }
  return 0
}

# Order a stripe of cells as a U: away from the pin edge on one half and back
# on the other, in bands of a few rows with alternating direction, so that a
# chain starts and ends near its ports.
proc scan::order_stripe {cells band} {
  set sorted [lsort -real -index 1 $cells]
  set half [expr {[llength $sorted] / 2}]
  set outward [lrange $sorted 0 [expr {$half - 1}]]
  set inward [lrange $sorted $half end]

  set path {}
  foreach group [list $outward $inward] direction {out in} {
    set bands {}
    foreach cell $group {
      dict lappend bands [expr {int(floor([lindex $cell 2] / $band))}] $cell
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "in"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend path {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $path
}

proc scan::connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stitch the scan cells into chains by location and write the chain list.
#   -chains N            number of chains
#   -inputs, -outputs    chain ports, one a chain (default scan_in[i], scan_out[i])
#   -edge                north, south, east or west: where the chain ports lie
#   -domains {PORT CHAIN ...}   cells clocked from PORT go on CHAIN alone
#   -assign {PATTERN CHAIN ...} instances whose names match go on CHAIN
#   -segments {{INST IN OUT INVERSIONS CLOCK CHAIN} ...}  a block's chain,
#                        entered at pin IN and left at pin OUT
#   -asynchronous PATTERNS   ports that feed synchronizers
#   -file PATH           chain list
proc scan_stitch {args} {
  set options [scan::options $args {
    chains 4 inputs {} outputs {} edge north domains {} assign {}
    segments {} asynchronous {} file scan_chains.txt band 1.08
  }]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [dict get $options chains]

  set inputs [dict get $options inputs]
  set outputs [dict get $options outputs]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[llength $inputs] < $count} {
      lappend inputs "scan_in\[$chain\]"
    }
    if {[llength $outputs] < $count} {
      lappend outputs "scan_out\[$chain\]"
    }
  }

  # Cells: {name x y kind inst in out inversions clock chain}
  set die [$block getDieArea]
  set edge [dict get $options edge]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend cells [list [$inst getName] $x $y flop $inst SI QN 1 [scan::clock_root $inst] ""]
  }
  foreach segment [dict get $options segments] {
    lassign $segment name in out inversions clock chain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_stitch: no instance $name for a segment"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend cells [list $name $x $y segment $inst $in $out $inversions $clock $chain]
  }

  # Distance from the pin edge becomes the second coordinate
  set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  set placed {}
  foreach cell $cells {
    lassign $cell name x y
    switch $edge {
      north { set along $x; set across [expr {$height - $y}] }
      south { set along $x; set across $y }
      east  { set along $y; set across [expr {$width - $x}] }
      west  { set along $y; set across $x }
      default { error "scan_stitch: edge must be north, south, east or west" }
    }
    lappend placed [lreplace $cell 1 2 $along $across]
  }

  # Cells placed by option: a clock's own chain, names, block segments
  set fixed {}
  set free {}
  foreach cell $placed {
    set chain [lindex $cell 9]
    set name [string map {\\ {}} [lindex $cell 0]]
    if {$chain eq ""} {
      dict for {pattern target} [dict get $options assign] {
        if {[string match $pattern $name]} {
          set chain $target
        }
      }
      dict for {port target} [dict get $options domains] {
        if {[lindex $cell 8] eq $port} {
          set chain $target
        }
      }
    }
    if {$chain eq ""} {
      lappend free $cell
    } else {
      dict lappend fixed $chain $cell
    }
  }

  # The rest is shared out over the chains that no clock owns, in stripes
  # across the pin edge, so that every such chain shifts about as many bits.
  # A segment weighs as many bits as its chain inverts.
  set owned [dict values [dict get $options domains]]
  set shared {}
  set total 0
  foreach cell $free {
    incr total [lindex $cell 7]
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    if {$chain in $owned} continue
    lappend shared $chain
    if {[dict exists $fixed $chain]} {
      foreach cell [dict get $fixed $chain] {
        incr total [lindex $cell 7]
      }
    }
  }
  if {[llength $free] && ![llength $shared]} {
    error "scan_stitch: [llength $free] cells have no chain left"
  }

  set chains $fixed
  set free [lsort -real -index 1 $free]
  set quota [expr {double($total) / max(1, [llength $shared])}]
  foreach chain $shared {
    set weight 0
    if {[dict exists $fixed $chain]} {
      foreach cell [dict get $fixed $chain] {
        incr weight [lindex $cell 7]
      }
    }
    while {[llength $free] && ($weight < $quota || $chain == [lindex $shared end])} {
      set free [lassign $free cell]
      dict lappend chains $chain $cell
      incr weight [lindex $cell 7]
    }
  }

  # Order, check the clock and the last cell, then connect
  set band [dict get $options band]
  set asynchronous [dict get $options asynchronous]
  set list [open [dict get $options file] w]
  puts $list "# chain INDEX INPUT OUTPUT CELLS INVERSIONS, then CHAIN POSITION INSTANCE IN OUT INVERSIONS from the input"
  puts $list "# Names as in the written netlist, without the escapes. SDFH has only QN, so every flop inverts once."
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain] || ![llength [dict get $chains $chain]]} {
      error "scan_stitch: chain $chain is empty"
    }
    set path [scan::order_stripe [dict get $chains $chain] $band]

    set clocks [lsort -unique [lmap cell $path {lindex $cell 8}]]
    if {[llength $clocks] > 1} {
      error "scan_stitch: chain $chain mixes clocks $clocks, and there are no lockup latches"
    }
    set root [lindex $clocks 0]

    for {set last [expr {[llength $path] - 1}]} {$last >= 0} {incr last -1} {
      set cell [lindex $path $last]
      if {[lindex $cell 3] ne "flop" || ![scan::first_stage [lindex $cell 4] $root $asynchronous]} break
    }
    if {$last < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    if {$last != [llength $path] - 1} {
      set cell [lindex $path $last]
      set path [linsert [lreplace $path $last $last] end $cell]
      puts "scan_stitch: chain $chain ends on [lindex $cell 0], not on a synchronizer's first stage"
    }

    set input [lindex $inputs $chain]
    set output [lindex $outputs $chain]
    set net [scan::port_net $block $input]
    set inversions 0
    set position 0
    foreach cell $path {
      lassign $cell name along across kind inst in out flips
      scan::connect [$inst findITerm $in] $net
      set out_term [$inst findITerm $out]
      set net [$out_term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain}_$position"]
        $out_term connect $net
      }
      incr inversions $flips
      incr position
    }
    scan::drive_port $block $output $net

    puts $list "chain $chain $input $output [llength $path] $inversions"
    set position 0
    foreach cell $path {
      lassign $cell name along across kind inst in out flips
      puts $list "$chain $position [string map {\\ {}} $name] $in $out $flips"
      incr position
    }
    puts "scan_stitch: chain $chain, $input to $output, [llength $path] cells, clock $root"
  }
  close $list
}

# Move an output port onto the chain's last net. A tie cell that then drives
# nothing is removed with its net.
proc scan::drive_port {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$port getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $port disconnect
  }
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}
