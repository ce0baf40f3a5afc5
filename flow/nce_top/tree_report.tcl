# nce_top clock arrivals by group, at one corner with placement parasitics
#
#   TREE_DB=build/nce_top/5_1_tree.odb openroad -exit -no_init tree_report.tcl
#
# Prints, for clk: every register, the registers behind a clock gate and the
# free-running ones, the registers on port paths, each unit, the tiles' and
# SRAMs' clock pins, and the earliest and latest leaf nets. Arrivals are the
# late rising arrival at the clock pin, in ps.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TREE_DB)
# TREE_CORNER picks the corner (SS by default, or FF)
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "SS"}]
if {$corner eq "SS"} {
  read_timing $root/constraints/nce_top_func.sdc
} else {
  suppress_message STA 1212
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $tile_views/nce_tile_[dict get {FF fast TT typ} $corner].lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_sdc $root/constraints/nce_top_func.sdc
  source $platform/setRC.tcl
}
puts "corner $corner"
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top_func.sdc
estimate_parasitics -placement

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Whether a clock gate lies between the clock port and a pin, by walking the
# drivers back through buffers, inverters and gates.
array set gated_net {}
proc gated {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set name [get_full_name $net]
  if {[info exists ::gated_net($name)]} {
    return $::gated_net($name)
  }
  set result 0
  set driver ""
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver $other
    }
  }
  $others finish
  if {$driver ne ""} {
    set cell [get_name [[$driver instance] liberty_cell]]
    if {[string match ICG* $cell]} {
      set result 1
    } else {
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          set result [gated $input]
          break
        }
      }
    }
  }
  set ::gated_net($name) $result
  return $result
}

proc stats {label times} {
  if {[llength $times] == 0} {
    puts [format "%-34s none" $label]
    return
  }
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  puts [format "%-34s %6d  min %7.1f  mean %7.1f  max %7.1f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Registers on port paths: the first registers after the data inputs and the
# last before the outputs, on clk.
set data_inputs [get_ports {s_axis_* m_axis_tready chest_in[*]}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast chest_out[*]}]
set port_regs {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1] {
  dict set port_regs [get_full_name [[$end pin] instance]] 1
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1] {
  set start [lindex [[$end path] pins] 0]
  if {![$start is_top_level_port]} {
    dict set port_regs [get_full_name [$start instance]] 1
  }
}

set clock [get_clocks clk]
set all {}
set free {}
set gate {}
set port {}
set units {}
set leaves {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if {$time eq ""} continue
  lappend all $time
  if {[gated $pin]} {
    lappend gate $time
  } else {
    lappend free $time
  }
  set inst [get_full_name [$pin instance]]
  if {[dict exists $port_regs $inst]} {
    lappend port $time
  }
  dict lappend units [lindex [split $inst /] 0] $time
  dict lappend leaves [get_full_name [$pin net]] $time
}
stats "clk registers" $all
stats "  free-running" $free
stats "  behind a clock gate" $gate
stats "  on port paths" $port
foreach unit [lsort [dict keys $units]] {
  if {[llength [dict get $units $unit]] >= 20} {
    stats "  $unit" [dict get $units $unit]
  }
}

# Tiles and SRAMs
set tiles {}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "nce_tile"} {
    lappend tiles [arrival [get_pins [$inst getName]/clk]]
  } elseif {$master eq "fakeram_256x64"} {
    lappend rams [arrival [get_pins [$inst getName]/clk]]
  }
}
stats "tile clock pins" $tiles
stats "SRAM clock pins" $rams

# Leaf nets by mean arrival
set means {}
dict for {net times} $leaves {
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  lappend means [list $net [llength $times] [expr {$total / [llength $times]}]]
}
set means [lsort -real -index 2 $means]
puts "leaf nets: [llength $means]"
foreach entry [concat [lrange $means 0 9] [lrange $means end-9 end]] {
  lassign $entry net count mean
  puts [format "  %-48s %4d pins  mean %7.1f" $net $count $mean]
}
file mkdir $build/reports
set out [open $build/reports/tree_leaves_$corner.txt w]
foreach entry $means {
  puts $out [join $entry " "]
}
close $out
