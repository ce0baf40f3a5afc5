# nce_top placement: global placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/scan.tcl
read_db $build/3_pdn.odb
read_timing $root/constraints/nce_top.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ties
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells TIELOx1_ASAP7_75t_L] -filter "direction == output"]
repair_tie_fanout -separation 0 [get_lib_pins -of_objects [get_lib_cells TIEHIx1_ASAP7_75t_L] -filter "direction == output"]

# seeds
# Global placement starts from where the cells stand, and the cells of one
# unit are wired to both ends of the die. Each unit therefore starts in the
# part of the floorplan that it belongs to: the stream units at their pins,
# the feeder's ring logic at the input SRAMs, the collector at the output
# SRAMs, the register blocks under the APB pins and the dispatcher at the
# spine's west end. Without seeds, the output
# side's control was drawn into the spine and missed by up to 300 ps.
set block [ord::get_db_block]
proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $names]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $names]}]
  }
  return [list $x $y]
}
set input_rams {}
set output_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[string match u_in_buffer* [$inst getName]]} { lappend input_rams [$inst getName] }
  if {[string match u_out_buffer* [$inst getName]]} { lappend output_rams [$inst getName] }
}
set apb_pin [[lindex [[$block findBTerm apb_psel] getBPins] 0] getBBox]
set spine_west [centre {u_tile0 u_tile4}]

# The stream units start 20 um inside their port pins, whose flops they hold,
# and the SRAM logic at its SRAM pair.
proc beside_pin {name inward} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {[$box xMin] + [ord::microns_to_dbu $inward]}] [$box yMin]]
}
set seeds [list \
  {u_axis_in?*} [beside_pin s_axis_tvalid 20] \
  {u_beam_select?* u_in_buffer?*} [centre $input_rams] \
  {u_axis_out?*} [beside_pin m_axis_tvalid -20] \
  {u_out_buffer?* u_collect?*} [centre $output_rams] \
  {u_apb?* u_core_regs?* u_apply_cdc?* u_access_cdc?* u_apb_reset?* u_core_reset?*} \
    [list [$apb_pin xMin] [expr {[$apb_pin yMin] - [ord::microns_to_dbu 40]}]] \
  {u_dispatch?*} $spine_west]
set west_units {u_axis_in?* u_beam_select?* u_in_buffer?*}
set east_units {u_axis_out?* u_out_buffer?* u_collect?*}
proc seed {inst} {
  foreach {patterns location} $::seeds {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        return
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    seed $inst
  }
}

# channel-estimate bus repeaters, fixed before the placer runs
source $root/flow/nce_top/bus_repeaters.tcl
bus_repeaters BUFx4f_ASAP7_75t_L 100.0 6.0 5 2.4

# global placement, first without the chains
global_placement -density 0.6

# columns
# The first placement leaves parts of the output side (the collector's
# discard queue, the reader's placeholder logic) in the west column, pulled
# by the feeder at the other end of the discard link. A path from the reader
# to the output SRAM enables then crossed the die three times and missed by
# 186 ps. Every cell of a column's units that lies beyond the tile array is
# put back at its seed, and the second placement starts from there. Regions
# over the columns made the placer diverge.
set array_west_x [[[$block findInst u_tile0] getBBox] xMin]
set array_east_x [[[$block findInst u_tile3] getBBox] xMax]
set returned 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pattern $west_units {
    if {[string match $pattern [$inst getName]] && $x > $array_west_x} {
      seed $inst
      incr returned
    }
  }
  foreach pattern $east_units {
    if {[string match $pattern [$inst getName]] && $x < $array_east_x} {
      seed $inst
      incr returned
    }
  }
}
puts "columns: $returned cells returned to their column"

# scan chains
# The top's own clk flops are shared out in equal numbers, west to east over
# the four tile columns and, within a column, south to north over the four
# chains of its two tiles. The pclk flops make chain 16.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [scan::clock_root $inst] ne "clk"} continue
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
set flops [lsort -integer -index 1 $flops]
set assign {}
for {set tile_column 0} {$tile_column < 4} {incr tile_column} {
  set first [expr {[llength $flops] * $tile_column / 4}]
  set last [expr {[llength $flops] * ($tile_column + 1) / 4 - 1}]
  set group [lsort -integer -index 2 [lrange $flops $first $last]]
  set chains [list [expr {2 * $tile_column}] [expr {2 * $tile_column + 1}] \
    [expr {2 * $tile_column + 8}] [expr {2 * $tile_column + 9}]]
  set index 0
  foreach flop $group {
    set chain [lindex $chains [expr {4 * $index / [llength $group]}]]
    lappend assign [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [lindex $flop 0]] $chain
    incr index
  }
}
scan_stitch -chains 17 -edge north -assign $assign -domains {pclk 16} \
  -asynchronous {rst_n presetn} -file $build/scan_chains.txt

# The RTL joins each tile's four chains in two pairs and ties them to the
# ports: chain 2t enters tile t at scan_in[0] and leaves at scan_out[1], chain
# 2t+1 runs from scan_in[2] to scan_out[3]. scan_stitch takes one segment an
# instance, so the pairs are spliced in here, between the chain's input port
# and the top's own flops, and added to the chain list as position 0. The
# tile's inputs then stay on the nets that the RTL gives them (the port's),
# which equivalence compares; behind the top's flops they differed from the
# RTL on all 16 (run top-resist).
set tile_inversions [dict create]
set chain_list [open $tile_views/scan_chains.txt]
foreach line [split [read $chain_list] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ \d+ (\d+)} $line -> chain inversions]} {
    dict set tile_inversions $chain $inversions
  }
}
close $chain_list

set spliced [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [$block findInst u_tile[expr {$chain / 2}]]
  if {$chain % 2 == 0} {
    lassign {scan_in[0] scan_out[1] 0 1} in out first second
  } else {
    lassign {scan_in[2] scan_out[3] 2 3} in out first second
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set chain_start [$port getNet]
  # The top's first flop of the chain is the one load of the port's net that
  # takes SI; the tile's input is already on that net (the RTL's connection).
  set heads {}
  foreach iterm [$chain_start getITerms] {
    if {[$iterm getInst] ne $tile && [[$iterm getMTerm] getName] eq "SI"} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "scan: chain $chain has [llength $heads] first flops on the net of scan_in\[$chain\]"
  }
  set tile_in [$tile findITerm $in]
  if {[$tile_in getNet] ne $chain_start} {
    $tile_in disconnect
    $tile_in connect $chain_start
  }
  # The RTL leaves the tile's last chain output unread, so its pin may have
  # no net yet.
  set tile_out [$tile findITerm $out]
  set tile_out_net [$tile_out getNet]
  if {$tile_out_net eq "NULL"} {
    set tile_out_net [odb::dbNet_create $block "scan_chain_tile_$chain"]
    $tile_out connect $tile_out_net
  }
  set head [lindex $heads 0]
  $head disconnect
  $head connect $tile_out_net
  set flips [expr {[dict get $tile_inversions $first] + [dict get $tile_inversions $second]}]
  dict set spliced $chain "$chain 0 [$tile getName] $in $out $flips"
}

# The chain list: each spliced chain gets one more element, the tile's pair,
# at position 0, and its own flops move one place on.
set chain_list [open $build/scan_chains.txt]
set lines [split [string trimright [read $chain_list] \n] \n]
close $chain_list
set chain_list [open $build/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain in out cells inversions]
      && [dict exists $spliced $chain]} {
    set tile_flips [lindex [dict get $spliced $chain] end]
    puts $chain_list "chain $chain $in $out [expr {$cells + 1}] [expr {$inversions + $tile_flips}]"
    puts $chain_list [dict get $spliced $chain]
  } elseif {[regexp {^(\d+) (\d+) (.*)$} $line -> chain position rest] && [dict exists $spliced $chain]} {
    puts $chain_list "$chain [expr {$position + 1}] $rest"
  } else {
    puts $chain_list $line
  }
}
close $chain_list

# port buffers
buffer_ports -inputs -outputs

# global placement with the chains
# The weights are raised above the defaults (1.9, 10%), because the port
# logic of the whitening output ended up in the spine with them.
global_placement -skip_initial_place -timing_driven -density 0.6 -timing_driven_net_weight_max 5 \
  -timing_driven_nets_percentage 20

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_place.odb
