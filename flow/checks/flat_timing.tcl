# Timing of nce_top in one mode and corner, flat or with the tile as a macro
# (variables set by flat_timing.py)

proc verdict {passed name text} {
  puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

set tag ${view}_${mode}_${corner}

# Libraries
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $file
  }
}
foreach file $seq_libs {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$view eq "macro"} {
  read_liberty $tile_lib
}

# Netlists
read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $tile_netlist
}
link_design nce_top

# The tile must be linked the way the view asks: as a module whose cells
# are timed, or as the Liberty cell of its abstract.
set tile_cells 0
for {set index 0} {$index < $tiles} {incr index} {
  set tile [get_cells u_tile$index]
  if {[llength $tile] != 1} {
    error "no instance u_tile$index"
  }
  if {$view eq "flat"} {
    incr tile_cells [llength [get_cells u_tile$index/*]]
  }
}

# Cells without a Liberty view are linked as black boxes, which cut paths.
# Only tap, filler and decap cells may be among them.
set boxes {}
set srams {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  set name [[$inst cell] name]
  if {[$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr boxes $name
  }
  if {$name eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
$leaves finish
set boxed [expr {[dict size $boxes] ? " black boxes: $boxes" : ""}]
set linked [expr {![dict size $boxes] && [llength $srams] == $sram_count}]
if {$view eq "flat"} {
  verdict [expr {$linked && $tile_cells > 1000 * $tiles}] link_$tag \
    "$tiles tiles linked as modules, $tile_cells cells inside, [llength $srams] SRAMs$boxed"
} else {
  set macro [get_lib_cells -quiet */nce_tile]
  verdict [expr {$linked && [llength $macro] == 1}] link_$tag \
    "$tiles tiles linked as the Liberty cell nce_tile, [llength $srams] SRAMs$boxed"
}

# Parasitics
set spef_count 0
if {$top_spef ne ""} {
  read_spef $top_spef
  incr spef_count
}
foreach {path file} $tile_spefs {
  read_spef -path $path $file
  incr spef_count
}

# Analysis
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Block clock drivers
# Port budgets count from the register nearest the mean clock arrival, and
# sign-off leaves the tiles and SRAMs out of that mean. Flat, the registers
# inside the tiles would count too and put the reference 28.1 ps later at SS.
# We disable the top cell that drives each block's clock pin while the SDC is
# read, so both views count the top's own registers only. Such a driver must feed
# nothing but block clock pins.
set block_pins {}
for {set index 0} {$index < $tiles} {incr index} {
  lappend block_pins [get_pins u_tile$index/clk]
}
foreach inst $srams {
  lappend block_pins [$inst find_pin clk]
}
# One cell of the tile tree drives the pins of both tiles of a column.
set prefixes {}
foreach pin $block_pins {
  set name [get_full_name $pin]
  lappend prefixes [string range $name 0 [string last / $name]]
}
set clock_drivers {}
foreach pin $block_pins {
  set drivers {}
  set others {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf]} {
      continue
    }
    if {[$other is_driver]} {
      lappend drivers $other
    } else {
      set inside 0
      foreach prefix $prefixes {
        if {[string first $prefix [get_full_name $other]] == 0} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend others [get_full_name $other]
      }
    }
  }
  $connected finish
  if {[llength $drivers] != 1 || [llength $others]} {
    error "[get_full_name $pin]: [llength $drivers] drivers, other loads: [lrange $others 0 4]"
  }
  lappend clock_drivers [[lindex $drivers 0] instance]
}
set_disable_timing [lsort -unique $clock_drivers]

# Constraints
# A warning while the SDC is read stops the run, so that a name which
# matches nothing in the flat netlist is not passed over.
set clock_tree_built 1
set sdc_file $root/constraints/nce_top_$mode.sdc
rename ::sta::sta_warn ::sta::check_warn
proc ::sta::sta_warn {id message} {
  error "SDC warning $id: $message"
}
set failed [catch {read_sdc $sdc_file} result]
rename ::sta::sta_warn {}
rename ::sta::check_warn ::sta::sta_warn
if {$failed} {
  error "reading $sdc_file: $result"
}
foreach clock [all_clocks] {
  set reference [lindex [at_mean_arrival $clock] end]
  puts "reference [get_name $clock] [get_full_name $reference] [format %.1f [mean_clock_arrival $clock]]"
}
unset_disable_timing [lsort -unique $clock_drivers]
set_propagated_clock [all_clocks]

# Annotation
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_loaded] unannotated partial listed
foreach name [lrange $listed 0 19] {
  puts "unannotated $name"
}
verdict [expr {$spef_count > 0 && $unannotated == 0 && $partial == 0}] parasitics_$tag \
  "$spef_count SPEF files, $unannotated drivers unannotated, $partial partially"

# Clock gates
with_output_to_variable disabled {
  report_disabled_edges
}
set stopped [regexp -all -line {^\S+ CLK GCLK constant} $disabled]
verdict [expr {$stopped == 0}] gates_$tag "$stopped clock gates stop the clock"

# Slack
proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
puts "figures $view $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
if {$view eq "flat"} {
  verdict [expr {$setup_wns >= 0}] setup_$tag "WNS $setup_wns ps, TNS $setup_tns ps"
  verdict [expr {$hold_wns >= 0}] hold_$tag "WNS $hold_wns ps, TNS $hold_tns ps"
}
