# nce_top timing repair after the clock tree, at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_1_tree.odb
read_corners $root/constraints/nce_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The delay cells HB1xp67 to HB4xp67 are free for hold repair. An input's
# hold window is narrow (about 280 ps of path at SS for setup, about 70 ps
# at FF for hold), and a chain of BUFx2 sized for FF, about three times
# faster there, overran it at SS; HB4xp67 is about 1.8 times slower at SS
# than at FF.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_routing_layers -signal M2-M7 -clock M5-M7

# Port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top.sdc
estimate_parasitics -placement
report_clock_skew

# Repair, setup then hold at both corners
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold: the clock reaches the registers after about 780 ps at SS, and the
# 5% derates then take about 80 ps from every hold check that has no common
# clock path: the inputs (-min 0 from the mean arrival) and scan hops
# between leaves. Every input and most hops need delay, which is more than
# the resizer's default share of buffers (RSZ-0060 at 9,141). The margin is
# the top's own: the tiles keep theirs for flat timing. The data inputs get
# their delay first, sized and placed at each capturing pin (hold_inputs.tcl).
source $root/flow/nce_top/hold_inputs.tcl
hold_inputs holdin [get_ports {chest_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] 5 10 6
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
hold_inputs_trim [get_ports {chest_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] 5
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
