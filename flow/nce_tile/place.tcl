# nce_tile global placement and scan stitching
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl
source $root/flow/scripts/scan.tcl

read_db $build/3_scan.odb
tile_read_libraries
tile_read_sdc $sdc_file
tile_parasitics
tile_dont_use

# Placement without pins
set density 0.62
global_placement -skip_io -density $density

# Scan chains
# Four chains stitched by location, each a U from the north edge and back.
scan_stitch -chains 4 -edge north -file $build/scan_chains.txt

# Pins, then placement with them
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*
global_placement -timing_driven -routability_driven -density $density
global_connect

tile_check_setup
tile_check_supplies 0
tile_check_macros
write_db $build/4_gpl.odb
