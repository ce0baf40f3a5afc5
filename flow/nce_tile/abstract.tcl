# nce_tile abstract LEF for the top's floorplan
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/4_place.odb
write_abstract_lef -bloat_occupied_layers $build/nce_tile.lef
