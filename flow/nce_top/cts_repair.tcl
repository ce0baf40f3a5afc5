# nce_top timing repair after the clock tree, at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_1_tree.odb
read_corners $root/constraints/nce_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7

# Port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top.sdc
estimate_parasitics -placement
report_clock_skew

# Repair, setup then hold at both corners
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_tns > $reports/5_cts_tns.txt
report_wns > $reports/5_cts_wns.txt
report_worst_slack -min > $reports/5_cts_hold.txt
report_clock_skew > $reports/5_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts_min.txt
foreach report {tns wns hold} {
  puts [string trim [exec cat $reports/5_cts_$report.txt]]
}
write_db $build/5_cts.odb
