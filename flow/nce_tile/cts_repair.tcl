# nce_tile timing repair after the clock tree, at the slow and fast corners
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_1_tree.odb
tile_read_corners
tile_read_sdc $sdc_file
tile_parasitics
tile_dont_use
set_routing_layers -signal M2-M6 -clock M5-M6

# Port budgets follow the tree
# The SDC is read again with the tree built, so that its port delays count
# from the mean arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tile_read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew

# Setup, then hold at both corners
# The hold margin covers the flat timing at the top, where hold inside a
# block reads a few ps worse than alone.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect

# Checks
estimate_parasitics -placement
tile_check_setup
tile_check_supplies
tile_check_macros
write_db $build/5_cts.odb

# Reports
set reports $build/reports
report_tns > $reports/5_cts_tns.txt
report_wns > $reports/5_cts_wns.txt
report_worst_slack -min > $reports/5_cts_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_min.txt
report_clock_skew > $reports/5_cts_skew.txt
report_cell_usage -file $reports/5_cts_cells.txt
foreach report {tns wns hold} {
  puts [string trim [exec cat $reports/5_cts_$report.txt]]
}
report_design_area
