# nce_top global routing and repair with routed parasitics

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_cts.odb
read_corners $root/constraints/nce_top.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $root/constraints/nce_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The delay cells HB1xp67 to HB4xp67 are free for hold repair. An input's
# hold window is narrow (about 280 ps of path at SS for setup, about 70 ps
# at FF for hold), and a chain of BUFx2 sized for FF, about three times
# faster there, overran it at SS; HB4xp67 is about 1.8 times slower at SS
# than at FF.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Layers
# Signals on M2 to M7 and the tree on M5 to M7. M8 and M9 carry the grid
# only. A quarter of each layer's tracks is held back for pin access.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports
file mkdir $reports
# M6 stays off the tiles (tile_m6_keepout.tcl)
source $root/flow/nce_top/tile_m6_keepout.tcl
tile_m6_keepout 0.2
pin_access
# Resistance-aware: the 512 nets from stage A to stage B cross the die
# (about 800 um), and routed mostly on M2 and M3 (46 and 36 ohm/um) they
# missed setup by 164 ps at SS, 152 ps even with a buffer every 80 um. Routed
# this way, on the same database, the worst of them missed by 68 ps before
# repair (run top-sinks).
global_route -congestion_iterations 50 -resistance_aware \
  -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# Repair with global-route parasitics
# Every incremental route below is resistance-aware too: global_route sets
# the mode at each call, and the reroute after hold repair, made without it,
# put nets of the bus back on M2 and took setup from +4.9 to -118 ps (run
# top-resist).
estimate_parasitics -global_routing
# Slew is repaired with a 25% margin (240 ps against the 320 ps limit),
# capacitance with 10%. On run top-tiletree the routed wires, read with
# sign-off's SPEF at SS, gave the 82 pins of the top's own cells that this
# stage put above 250 ps from 1.10 (median) to 1.36 (95th percentile) and
# 1.57 (largest) times this stage's slew; with the 10% margin of earlier runs
# head_desc[9] stood at 286.9 ps here and at 321.3 ps routed, the run's one
# sign-off miss. A 25% margin leaves the 95th percentile under the limit.
set grt_slew_margin 25
repair_design -slew_margin $grt_slew_margin -cap_margin 10
# Buffer removal is left out: in run top-resist-incr it took 373 buffers
# off, among them those on bus nets into stage B, whose last legs then had
# slews of up to 894 ps against the 320 ps limit (5_grt_electrical.txt).
# A second repair_design catches what sizing changed.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin $grt_slew_margin -cap_margin 10
# A long net that repair_design leaves over the slew limit gets a buffer
# halfway along (slew_split.tcl).
source $root/flow/nce_top/slew_split.tcl
if {[slew_split BUFx4f_ASAP7_75t_L nce_tile $reports/5_grt_slew_before_split.txt]} {
  estimate_parasitics -global_routing
}
# Hold: the clock reaches the registers after about 780 ps at SS, and the
# 5% derates then take about 80 ps from every hold check that has no common
# clock path: the inputs (-min 0 from the mean arrival) and scan hops
# between leaves. Every input and most hops need delay, which is more than
# the resizer's default share of buffers (RSZ-0060 at 9,141). The margin is
# the top's own: the tiles keep theirs for flat timing. The data inputs get
# their delay first, sized and placed at each capturing pin (hold_inputs.tcl).
source $root/flow/nce_top/hold_inputs.tcl
# The margins are wider than at the tree stage where the window allows: on
# the routed top of run top-resist, sign-off's hold at FF was 19 ps below
# this stage's on the s_axis inputs (-14.1 against +5.0) and 8 ps short at
# the input SRAM's data pins (50 ps hold time). The channel-estimate inputs
# keep 5 ps: their setup budget leaves no room for a second delay cell, and
# with 20 ps 157 of them ended up to 36.5 ps short of setup (run
# top-margins).
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
hold_inputs holdgr $stream_inputs 20 10 6
hold_inputs holdgc [get_ports {chest_in[*]}] 5 10 6
# Paths whose clocks part above a clock gate get more margin for the hold
# repair alone, up to 30 ps more on their capturing register, 4% of the clock
# delay that launch and capture don't share (hold_branches.tcl). The cap was
# 20 ps until run top-branches; on run top-guarded such a path
# (u_beam_select/drain into word_data, whose clocks share only the clk port)
# lost 37 ps of hold from global route to the routed wires, and the repair
# leaves an endpoint with its extra and 12 ps: 30 ps more keeps about 5 ps
# routed. The listing names each pin's extra.
source $root/flow/nce_top/hold_branches.tcl
set branch_pins [hold_branches 0.04 30.0 10.0 50.0 100.0 $reports/5_grt_hold_branches.txt]
repair_timing -hold -hold_margin 12 -max_buffer_percent 60
hold_branches_clear $branch_pins
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_grt_congestion_repair.rpt
estimate_parasitics -global_routing
global_route -start_incremental -resistance_aware
set trimmed [hold_inputs_trim $stream_inputs 20]
incr trimmed [hold_inputs_trim [get_ports {chest_in[*]}] 5]
if {$trimmed} {
  detailed_placement
}
global_route -end_incremental -resistance_aware
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Reports
estimate_parasitics -global_routing
report_tns > $reports/5_grt_tns.txt
report_wns > $reports/5_grt_wns.txt
report_worst_slack -min > $reports/5_grt_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_grt_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.txt
# pins above the repair's slew target, which the routed wires may take over
# the limit
set_max_transition [expr {320.0 * (100 - $grt_slew_margin) / 100}] [current_design]
report_check_types -max_slew -violators > $reports/5_grt_slew_margin.txt
foreach report {tns wns hold} {
  puts [string trim [exec cat $reports/5_grt_$report.txt]]
}
write_db $build/5_grt.odb
