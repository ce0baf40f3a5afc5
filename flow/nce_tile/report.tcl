# nce_tile timing of the placed database in one sign-off mode (TILE_MODE)
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

set mode $::env(TILE_MODE)
read_db $build/4_place.odb
tile_read_libraries
tile_read_sdc $root/constraints/nce_tile_$mode.sdc
tile_parasitics
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_wns > $reports/4_place_${mode}_wns.txt
report_tns > $reports/4_place_${mode}_tns.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $reports/4_place_${mode}_endpoints.txt
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap} -digits 1 > $reports/4_place_${mode}_setup.txt
puts "$mode: [string trim [exec cat $reports/4_place_${mode}_wns.txt]], [string trim [exec cat $reports/4_place_${mode}_tns.txt]]"
