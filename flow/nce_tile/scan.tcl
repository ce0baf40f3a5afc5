# nce_tile scan swap
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl
source $root/flow/scripts/scan.tcl

read_db $build/3_pdn.odb
tile_read_libraries
tile_read_sdc $sdc_file

scan_swap -enable scan_en
global_connect

tile_check_setup 0
tile_check_supplies 0
write_db $build/3_scan.odb
