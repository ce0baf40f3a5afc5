# nce_tile global routing and repair with routed parasitics
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_cts.odb
tile_read_corners
tile_read_sdc $sdc_file
tile_parasitics
tile_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tile_read_sdc $sdc_file

# Layers
# Signals on M2 to M6, the tree on M5 and M6. A quarter of each layer's
# tracks is held back for the detailed router's pin access.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# Repair with global-route parasitics
# Slew and capacitance keep a 10% margin: the routed wires are slower than
# global route's estimate, and on run 0726e1dd a divider net of 78 loads that
# met the limit here reached 0.3217 ns against 0.32 ns at FF in sign-off.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
# Input hold: the SDC counts the port budgets from the register whose clock
# is nearest the mean arrival at every loaded corner, and the flow loads SS
# and FF together, where sign-off times each corner alone. On run
# 0726e1dd-keepout the flow's reference (res_data[18]) was clocked 8.8 ps
# later at FF than sign-off's FF reference (u_cmul/k2_low[0]), and
# scan_in[2] into u_cmul/im[22] met hold by 8.4 ps in the flow and missed by
# 0.35 ps in sign-off. For the hold repair the inputs arrive 10 ps earlier
# than the SDC's -min 0; their setup budgets are left as they are.
set held_inputs [get_ports {disp_valid disp_data[*] disp_last res_grant rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$::outside -min -10 $held_inputs
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Checks
estimate_parasitics -global_routing
tile_check_setup
tile_check_supplies
write_db $build/5_grt.odb
write_guides $build/5_grt.guide

# Reports
report_tns > $reports/5_grt_tns.txt
report_wns > $reports/5_grt_wns.txt
report_worst_slack -min > $reports/5_grt_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_grt_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.txt
foreach report {tns wns hold} {
  puts [string trim [exec cat $reports/5_grt_$report.txt]]
}
