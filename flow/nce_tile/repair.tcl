# nce_tile repair after placement
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/4_gpl.odb
tile_read_libraries
tile_read_sdc $sdc_file
tile_parasitics
tile_dont_use

# Ports and electrical rules
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks
estimate_parasitics -placement
tile_check_setup
tile_check_supplies
tile_check_macros
write_db $build/4_place.odb
write_verilog $build/4_place.v

# Reports
set reports $build/reports
file mkdir $reports
report_tns > $reports/4_place_tns.txt
report_wns > $reports/4_place_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.txt
report_cell_usage -file $reports/4_place_cells.txt
foreach report {tns wns} {
  puts [string trim [exec cat $reports/4_place_$report.txt]]
}
report_design_area
