# nce_tile abstract LEF for the top's floorplan
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

set source [dict get {place 4_place.odb cts 5_cts.odb final final.odb} $::env(TILE_VIEW_STAGE)]
read_db $build/$source
write_abstract_lef -bloat_occupied_layers $build/nce_tile.lef
