# Clock insertion delay and skew of a routed level at one corner
# (variables set by clock_tree.py)

proc verdict {passed name text} {
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Libraries and design
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $file
  }
}
foreach file $extra_libs {
  read_liberty $file
}
read_db $design

# Parasitics and constraints
# The SPEF is read ahead of the SDC, whose port budgets measure the clock
# arrival. Estimates need the clocks to know which nets carry them.
if {$spef ne ""} {
  read_spef $spef
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
}
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_loaded] unannotated partial listed
foreach name [lrange $listed 0 19] {
  puts "unannotated $name"
}
verdict [expr {$unannotated == 0 && $partial == 0}] parasitics_$corner \
  "$unannotated drivers unannotated, $partial partially"

# Whether a buffer or inverter stands between the clock source and a pin.
# The walk passes through clock gates by their clock input.
proc buffered {pin {depth 0}} {
  if {$depth > 64} {
    error "clock path to [get_full_name $pin] deeper than 64 cells"
  }
  set others [$pin connected_pin_iterator]
  set driver ""
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver $other
    }
  }
  $others finish
  if {$driver eq ""} {
    return 0
  }
  set cell [[$driver instance] liberty_cell]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return 1
  }
  foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return [buffered $input [expr {$depth + 1}]]
    }
  }
  return 0
}

# Latency of each register's rising clock at its clock pin, early and late.
# The tree counts as missing when no buffer or inverter stands between the
# clock port and a register clock pin, or when a leaf net carries more
# register clock pins than max_leaf.
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set leaves {}
  set drivers {}
  set unreached 0
  set edge [$clock time rise]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slow [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set quick [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$slow eq "NULL" || $quick eq "NULL"} {
      incr unreached
      continue
    }
    lappend late [picoseconds [expr {[$slow arrival] - $edge}]]
    lappend early [picoseconds [expr {[$quick arrival] - $edge}]]
    set net [get_full_name [$pin net]]
    if {![dict exists $leaves $net]} {
      dict set drivers $net [buffered $pin]
    }
    dict incr leaves $net
  }
  set direct 0
  dict for {net buffer} $drivers {
    if {!$buffer} {
      incr direct [dict get $leaves $net]
    }
  }
  set count [llength $late]
  if {$count == 0} {
    verdict 0 clock_${name}_$corner "no register clock pin reached"
    continue
  }
  set widest [tcl::mathfunc::max {*}[dict values $leaves]]
  set longest [tcl::mathfunc::max {*}$late]
  set shortest [tcl::mathfunc::min {*}$late]
  set total 0.0
  foreach time $late {
    set total [expr {$total + $time}]
  }
  set mean [expr {$total / $count}]
  set skew [expr {$longest - $shortest}]
  set built [expr {$direct == 0 && $unreached == 0 && $widest <= $max_leaf && $shortest > 0}]
  verdict $built clock_${name}_$corner [format \
    "%d registers, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps, early insertion min %.1f ps" \
    $count $shortest $longest $mean $skew [tcl::mathfunc::min {*}$early]]
  puts [format "tree %s %s: %d pins on a net at most, %d behind no buffer, %d without arrival" \
    $name $corner $widest $direct $unreached]
  puts "figures $name $corner $count $shortest $longest $mean $skew"
}

# Clock pins of the tiles and SRAMs, reported beside the registers.
# A tile clock pin without an arrival is kept, empty, so that it fails below.
set blocks {}
set tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set blocks [$inst getName] $master
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      set time ""
      if {$path ne "NULL"} {
        set time [picoseconds [$path arrival]]
        dict lappend macro_pins $master $time
      }
      if {$master eq $tile_master} {
        dict set tile_pins [get_full_name $pin] $time
      }
    }
  }
}
if {[info exists macro_pins]} {
  dict for {master times} $macro_pins {
    puts [format "macro %s %d clock pins, insertion min %.1f max %.1f ps" $master [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Tile clock pins
if {$tile_master ne ""} {
  set times {}
  set unreached {}
  dict for {name time} $tile_pins {
    if {$time eq ""} {
      lappend unreached $name
      puts "tile $name $corner no arrival"
    } else {
      lappend times $time
      puts [format "tile %s %s %.1f ps" $name $corner $time]
    }
  }
  if {[llength $times] == 0} {
    verdict 0 tile_clk_$corner "no clock pin of $tile_master reached"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    verdict [expr {$spread <= $tile_spread && [llength $unreached] == 0}] tile_clk_$corner [format \
      "%d pins of %s, arrival min %.1f max %.1f ps, spread %.1f ps (at most %g), %d without arrival" \
      [llength $times] $tile_master [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $spread $tile_spread [llength $unreached]]
  }
}

# Port registers
# A port register is a register of the clock (not a tile or SRAM) on a timed
# path from or to a port whose budget has a clock, so false paths, constant
# inputs and the resets (max delay only) drop out. Its late arrival is held
# against the mean over all registers of the clock, because the port budgets
# count from that mean.
if {$port_clock ne ""} {
  # Every search crossing clk and pclk warns that they share no period.
  suppress_message STA 1010
  set clock_pins {}
  foreach pin [all_registers -clock [get_clocks $port_clock] -edge_triggered -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $blocks $inst]} {
      dict set clock_pins $inst $pin
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
      lappend inputs $port
    }
  }

  # Inputs with a clocked budget
  # The search from all inputs returns one path an endpoint, so an input that
  # is never the worst one is searched again alone.
  set clocked {}
  set seen {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set port [get_full_name [get_property $path startpoint]]
    dict set seen $port 1
    if {[get_property $path startpoint_clock] ni {"" NULL}} {
      dict set clocked $port 1
    }
  }
  foreach port $inputs {
    if {[dict exists $seen [get_full_name $port]]} {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $path startpoint_clock] ni {"" NULL}} {
        dict set clocked [get_full_name $port] 1
      }
    }
  }

  # Registers behind the inputs
  set port_registers {}
  set timed_inputs {}
  foreach port $inputs {
    if {[dict exists $clocked [get_full_name $port]]} {
      lappend timed_inputs $port
    }
  }
  if {[llength $timed_inputs]} {
    foreach path [find_timing_paths -from $timed_inputs -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set inst [get_full_name [[get_property $path endpoint] instance]]
      if {[dict exists $clock_pins $inst]} {
        dict set port_registers $inst 1
      }
    }
  }

  # Registers ahead of the outputs
  # Each output lists its paths up to the limit. An output that reaches it
  # fails the check, since registers past the limit would go unread.
  set limit 1000
  set listed {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count $limit -unique_paths_to_endpoint] {
    set port [get_full_name [get_property $path endpoint]]
    dict incr listed $port
    if {[get_property $path endpoint_clock] in {"" NULL}} {
      continue
    }
    dict set clocked $port 1
    set inst [get_full_name [[get_property $path startpoint] instance]]
    if {[dict exists $clock_pins $inst]} {
      dict set port_registers $inst 1
    }
  }
  set cut [dict keys [dict filter $listed value $limit]]

  # Ports left out
  set untimed {}
  foreach port [concat $inputs [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $clocked $name]} {
      regsub {\[\d+\]$} $name {[*]} name
      dict incr untimed $name
    }
  }
  if {[dict size $untimed]} {
    set names {}
    dict for {name count} $untimed {
      lappend names [expr {$count > 1 ? "$name ($count)" : $name}]
    }
    puts "note: $corner ports on no clocked path: [join $names {, }]"
  }

  # Arrivals
  set edge [[get_clocks $port_clock] time rise]
  set arrivals {}
  set unreached 0
  dict for {inst pin} $clock_pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      incr unreached
    } else {
      dict set arrivals $inst [picoseconds [expr {[$path arrival] - $edge}]]
    }
  }
  set times {}
  dict for {inst flag} $port_registers {
    if {[dict exists $arrivals $inst]} {
      dict set times $inst [dict get $arrivals $inst]
    }
  }

  # Spread about the mean
  set name port_skew_${port_clock}_$corner
  if {[llength $cut]} {
    verdict 0 $name "$limit paths listed to [lindex $cut 0] and [expr {[llength $cut] - 1}] more outputs, more not read"
  } elseif {[dict size $times] == 0} {
    verdict 0 $name "no port register reached"
  } else {
    set mean [expr "([join [dict values $arrivals] +]) / [dict size $arrivals]"]
    set values [dict values $times]
    set worst ""
    set distance -1.0
    set over 0
    dict for {inst time} $times {
      if {abs($time - $mean) > $distance} {
        set distance [expr {abs($time - $mean)}]
        set worst $inst
      }
      if {abs($time - $mean) > $port_skew} {
        incr over
      }
    }
    verdict [expr {$over == 0 && $unreached == 0}] $name [format \
      "%d port registers, arrival min %.1f max %.1f mean %.1f ps against %.1f ps over all %d registers; worst %s at %.1f ps, %+.1f ps (at most %g); %d over, %d without arrival" \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr "([join $values +]) / [llength $values]"] $mean [dict size $arrivals] \
      [get_full_name [dict get $clock_pins $worst]] [dict get $times $worst] \
      [expr {[dict get $times $worst] - $mean}] $port_skew $over $unreached]
  }
}
