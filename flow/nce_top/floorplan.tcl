# nce_top floorplan: die, tiles, SRAMs, keep-outs and pins

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/scan.tcl
read_db $build/1_synth.odb
set block [ord::get_db_block]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# tile and SRAM instances
set tiles {}
set input_rams {}
set output_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nce_tile"} {
    lappend tiles [$inst getName]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    if {[string match u_in_buffer* [$inst getName]]} {
      lappend input_rams [$inst getName]
    } elseif {[string match u_out_buffer* [$inst getName]]} {
      lappend output_rams [$inst getName]
    }
  }
}
set tiles [lsort -dictionary $tiles]
set input_rams [lsort -dictionary $input_rams]
set output_rams [lsort -dictionary $output_rams]
if {[llength $tiles] != 8 || [llength $input_rams] != 2 || [llength $output_rams] != 2} {
  error "expected 8 tiles and 2 + 2 SRAMs, found: $tiles / $input_rams / $output_rams"
}

set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_master [[$block findInst [lindex $input_rams 0]] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set row_height 0.27
set site_width 0.054

# die from the tile array
set channel 9.0
set spine 40.0
set edge_rows 4.32
set die_height [expr {ceil((2 * $tile_height + $spine + 2 * $edge_rows) / $row_height) * $row_height}]
set die_width [expr {round(2 * $die_height / $site_width) * $site_width}]
set array_width [expr {4 * $tile_width + 3 * $channel}]
set column [expr {($die_width - $array_width) / 2}]

# The core stands a few rows and sites inside the die, so that the outer rails
# keep their vias.
set core_x [expr {20 * $site_width}]
set core_y [expr {4 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles, south row R0 and north row MX, all facing the spine
set south_y [snap $edge_rows $row_height]
set north_y [snap [expr {$south_y + $tile_height + $spine}] $row_height]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
foreach name $tiles {
  set index [string range $name 6 end]
  set x [expr {$column + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
}

# SRAM pairs, pins facing each other across a gap for their logic
set ram_gap 20.0
set ram_y [snap [expr {$spine_bottom - 20.0 - $ram_height}] $row_height]
set pair_width [expr {2 * $ram_width + $ram_gap}]
set west_pair_x [expr {0.6 * $column - $pair_width / 2}]
set east_pair_x [expr {$die_width - 0.6 * $column - $pair_width / 2}]
foreach {rams pair_x} [list $input_rams $west_pair_x $output_rams $east_pair_x] {
  place_macro -macro_name [lindex $rams 0] -location [list $pair_x $ram_y] -orientation MY
  place_macro -macro_name [lindex $rams 1] \
    -location [list [expr {$pair_x + $ram_width + $ram_gap}] $ram_y] -orientation R0
}

# rows, taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Logic stays out of the channels and the strips above and below the tile rows,
# which are left to the clock and repeaters. The blockages are soft, so that
# buffering and legalization can still use them.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}
set array_right [expr {$column + $array_width}]
foreach y [list 0 $spine_top] height [list $spine_bottom [expr {$die_height - $spine_top}]] {
  for {set gap 0} {$gap < 3} {incr gap} {
    set x [expr {$column + ($gap + 1) * $tile_width + $gap * $channel}]
    soft_blockage $x $y [expr {$x + $channel}] [expr {$y + $height}]
  }
}
soft_blockage $column 0 $array_right $south_y
soft_blockage $column [expr {$north_y + $tile_height}] $array_right $die_height

# pins
# Pins are spread in order from a start point, cycling through the given
# layers. place_pin snaps each one to a track of its layer.
proc spread_pins {pins edge layers start step} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set count 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.5 $width] }
      east  { set location [list [microns [$die xMax]] $position]; set size [list 0.5 $width] }
      north { set location [list $position [microns [$die yMax]]]; set size [list $width 0.5] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# streams, level with their SRAM pairs
set stream_step 0.384
set stream_start [expr {$ram_y + $ram_height / 2 - 34 * $stream_step}]
set stream_end [expr {$stream_start + 67 * $stream_step}]

# channel-estimate bus, bit for bit at the same height on both edges,
# centred on the spine, or moved north to clear the stream pins. The columns
# carry the bus north and south to the spine, which alone leads it from edge
# to edge, because nothing but M7 can cross the tiles. With the 512 pins in 33 um (a pin every two tracks of M4
# and M6), stage A, its hold delay cells and the pins' wires filled a strip
# of 10 x 33 um, and global routing overflowed there by 6,246 (run
# top-balanced). A pin every 0.192 um spreads them over 98 um.
set chest_step 0.192
set chest_start [expr {max($spine_middle - 256 * $chest_step, $stream_end + 2.0)}]
puts [format "channel-estimate pins from %.3f to %.3f um" $chest_start [expr {$chest_start + 511 * $chest_step}]]
spread_pins [bus chest_in 512] west {M4 M6} $chest_start $chest_step
spread_pins [bus chest_out 512] east {M4 M6} $chest_start $chest_step

spread_pins [concat [bus s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready] \
  west M4 $stream_start $stream_step
spread_pins [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready] \
  east M4 $stream_start $stream_step

# north edge: APB, resets and the pclk chain over the west column, clk over the
# array's centre, and each tile column's four chains over that column
set north_step 0.384
spread_pins [concat pclk presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr rst_n] \
  north M5 [expr {0.3 * $column}] $north_step
spread_pins {scan_en test_mode scan_in[16] scan_out[16]} north M5 [expr {0.75 * $column}] $north_step
for {set tile_column 0} {$tile_column < 4} {incr tile_column} {
  set chains {}
  foreach chain [list [expr {2 * $tile_column}] [expr {2 * $tile_column + 1}] \
                   [expr {2 * $tile_column + 8}] [expr {2 * $tile_column + 9}]] {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set x [expr {$column + $tile_column * ($tile_width + $channel) + $tile_width / 2 - 4 * $north_step}]
  spread_pins $chains north M5 $x $north_step
}
spread_pins clk north M7 [expr {$die_width / 2}] 0

# scan flops
# Every plain flop becomes its scan twin here, before placement sizes the rows'
# contents. The chains are stitched after global placement.
scan_swap -enable scan_en

# registers at the pins
# A flop sits in the row of its pin, 2.16 um inside the core, and slot counts
# the flops already put in that row. It is kept there through placement.
proc pin_row {pin} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2 - [[$block getCoreArea] yMin]) / [ord::microns_to_dbu 0.27]}]
}

proc place_at_pin {inst pin slot} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [pin_row $pin]
  set offset [ord::microns_to_dbu 2.16]
  set width [[$inst getMaster] getWidth]
  if {[[[lindex [[$block findBTerm $pin] getBPins] 0] getBBox] xMin] <= [$core xMin]} {
    set x [expr {[$core xMin] + $offset + $slot * $width}]
  } else {
    set x [expr {[$core xMax] - $offset - ($slot + 1) * $width}]
  }
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {[$core yMin] + $row * [ord::microns_to_dbu 0.27]}]
  $inst setPlacementStatus FIRM
}

# Both stages of the channel-estimate bus stand next to their pins, bit i level
# with pin i. A flop between two pins adds the same wire wherever it sits on
# the line between them, so the placer left both stages in the spine, far from
# the pins that set their timing.
set slots [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_chest_(a|b)[./]q\[(\d+)\]} $name -> stage bit]} continue
  set pin [expr {$stage eq "a" ? "chest_in\[$bit\]" : "chest_out\[$bit\]"}]
  set key $stage,[pin_row $pin]
  place_at_pin $inst $pin [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
  dict incr slots $key
}

write_db $build/2_floorplan.odb
