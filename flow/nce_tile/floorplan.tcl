# nce_tile floorplan
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
tile_read_libraries
read_verilog $::env(TILE_NETLIST)
link_design nce_tile
tile_read_sdc $sdc_file
tile_check_setup

# Core size
# The synthesized area is counted with every plain flop already swapped for
# its scan twin, then grown by the expected growth to routing and divided by
# the utilization wanted after routing.
set utilization 0.58
set growth 0.11
set aspect 2.0
set synth_area 0.0
set scan_area 0.0
set flops 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFH${drive}_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}
set core_area [expr {$scan_area * (1 + $growth) / $utilization}]

# Width in steps of 0.432 um (sites and M3 to M5 tracks), height in pairs of
# rows so that both core edges carry VSS and the MX copy abuts alike.
set width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
set height [expr {0.54 * round($width * $aspect / 0.54)}]
if {[info exists ::env(TILE_CORE_SIZE)] && $::env(TILE_CORE_SIZE) ne ""} {
  lassign $::env(TILE_CORE_SIZE) width height
}
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: %d flops, area %.1f um2 synthesized, %.1f um2 with scan" $flops $synth_area $scan_area]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% with scan" $width $height [expr {100 * $scan_area / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# Pins
# Every pin faces the spine on the north edge, clk in the middle of it. Pins
# keep 2 um from the corners, so that the pins of abutting tiles stay apart,
# and 1 um from clk: the clock net's wider, spaced wire at its pin left no
# room to a pin one track away (run 0726e1dd put st_idle there, and the
# router's one violation was that spacing).
set clock_x [expr {0.048 * round($die_width / 2 / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
set clock_keepout [format {%.3f-%.3f} [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* -exclude top:$clock_keepout

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

tile_check_macros
write_db $build/2_floorplan.odb
