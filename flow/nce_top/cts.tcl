# nce_top clock tree, with the SRAM clocks on the register tree

source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
# The tree is built with the slow corner alone: with the fast libraries
# loaded as well, the builder finds no layout for its dummy loads (CTS-0118).
read_timing $root/constraints/nce_top.sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# SRAM clock pins
# The tree builder would put the SRAMs on its macro tree, apart from the
# registers that read them. They are taken off here and joined to the leaf
# net of their nearest register once the tree stands.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend rams [$inst getName]
  $pin disconnect
}

# Tile clock pins
# The tiles get a tree of their own below (tile_tree.tcl), so the builder
# makes the register tree alone.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nce_tile"} {
    [$inst findITerm clk] disconnect
  }
}

# Register tree
# The builder starts at the clk pin in the middle of the north edge. With the
# tiles on its tree, it hung them on leaves of unequal depth: on run
# top-ports u_tile7's pin came about 100 ps after the other tiles' and missed
# hold at FF by 46.8 ps. A trunk of our own above the builder's register tree
# clocked registers behind clock gates up to 1,320 ps against 444 ps for the
# free-running ones (runs/top_clock_tree.rst), so the builder keeps the
# register tree whole.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# The builder clones clock gates with many sinks and names each clone after
# the gate's full name (clone_1_u_beam_select/u_drain_gate/u_icg). Read with
# the hierarchy, that '/' names a module that doesn't exist, so the flow's
# SPEF reader dropped those nets' parasitics (STA-1648 and STA-1650 in the
# ECO and final reports of run top-guarded), and the ECO timed the gated
# branch without its wires. The '/' in such names becomes '_'.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    set new_name [string map {/ _} $name]
    if {![$object rename $new_name]} {
      error "cts: $name could not be renamed to $new_name"
    }
    puts "cts: $name renamed to $new_name"
  }
}

# Far registers onto a nearer leaf
# The builder's leaves of the free-running register tree can reach
# registers far from their buffer: on run top-guarded clkbuf_leaf_47_clk_regs
# drove u_axis_out/count[0] and out_last from 97 and 101 um away, and such
# wires set the clock slew that sign-off holds to 60 ps at TT. Moving the
# register instead cost setup on the output SRAMs' address (near_leaf.tcl).
# A register more than 50 um from its leaf buffer is hung on the nearest
# other leaf of the same tree, if that is at least 20 um nearer; the leaves
# are balanced with the rest below.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$output getAvgXY] ok x y
  lappend leaves [list [$output getNet] $x $y]
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the register tree found"
}
set rehung 0
foreach inst [$block getInsts] {
  if {![string match *DF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {![string match clknet_*leaf_*_clk_regs [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$clock_pin getAvgXY] ok x y
  lassign [$driver getAvgXY] ok dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= [ord::microns_to_dbu 50.0]} continue
  set best ""
  set best_distance $distance
  foreach leaf $leaves {
    lassign $leaf leaf_net lx ly
    set leaf_distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$leaf_distance < $best_distance} {
      set best $leaf_net
      set best_distance $leaf_distance
    }
  }
  if {$best eq "" || $distance - $best_distance < [ord::microns_to_dbu 20.0]} continue
  $clock_pin disconnect
  $clock_pin connect $best
  incr rehung
  puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
    [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "cts: $rehung registers hung on a nearer leaf"

# Balance
# The builder leaves the leaves of clk between about 680 and 790 ps at SS
# (registers behind clock gates and tiles' pins early, some free-running
# leaves late), while sign-off wants the registers on port paths near the
# mean. balance.tcl delays every leaf that is early against the arrival
# below which 97% of the clock pins lie, with BUFx4f cells in front of its
# driver, and each tile's pin by itself, counting the tile's own insertion
# delay from its slow view.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $root/flow/nce_top/balance.tcl
set view [read [set file [open $tile_views/nce_tile_slow.lib]]]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
        $view -> tile_insertion]} {
  error "no max_clock_tree_path in the tile's slow view"
}
puts "tile insertion delay from the slow view: $tile_insertion ps"
set register_target [balance_clock clk BUFx4f_ASAP7_75t_L 16.0 "" $tile_insertion 0.97 8.0 6]

# Tile tree
# The tiles' registers are clocked at the pin's arrival plus the tile's own
# insertion delay, which the trunk sets level with the register tree's target.
source $root/flow/nce_top/tile_tree.tcl
tile_tree $register_target $tile_insertion BUFx12f_ASAP7_75t_L 8

# SRAM clocks on the register tree
# Each SRAM's clock pin gets a buffer of its own at the pin, driven from the
# net that feeds the nearest leaf buffer of the free-running register tree,
# so that it is clocked level with that leaf's registers. Hung straight on
# the nearest register's leaf net, the output SRAMs' pins were 106 and
# 126 um away, and that wire alone took 180 ps at SS, which the hold repair
# then made up on the SRAMs' inputs and on the counters that feed them.
set ram_count 0
foreach name $rams {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match clkbuf_leaf_* [$other getName]]} continue
    set output [$other findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    # Leaves of the register tree only: the builder's leaves of clk feed
    # the clock gates, earlier than the registers. On run
    # top-guarded the output buffer's even SRAM hung on clkbuf_leaf_3_clk,
    # 4.7 um away, and its clock came about 390 ps before that of the registers
    # that drive its inputs: setup into its ce_in missed by 9.3 ps at SS.
    if {![regexp {^clknet_[0-9_]*_?leaf_[0-9_]*clk_regs$} [[$output getNet] getName]]} continue
    set box [$other getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the free-running tree for the clock of $name"
  }
  set feed [[$best findITerm A] getNet]
  incr ram_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkram_$ram_count]
  set net [odb::dbNet_create $block clkramnet_$ram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name clocked by clkram_$ram_count beside its pin, fed like [$best getName], [microns $best_distance] um away"
}
detailed_placement

write_db $build/5_1_tree.odb
