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
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        dict lappend macro_pins [[$inst getMaster] getName] [picoseconds [$path arrival]]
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
