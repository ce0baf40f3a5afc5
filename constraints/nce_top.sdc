# nce_top constraints, in ps and fF
#
# The mode files set top_mode to func or shift and source this file. The flow
# reads it alone, with scan_en and test_mode left free, so that shift paths
# get their hold repair at the func period.

if {![info exists top_mode]} {
  set top_mode flow
}

# clk
set core_period [dict get {flow 904 func 904 shift 10000} $top_mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test inputs
if {$top_mode eq "func"} {
  # Function runs with scan shift and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  # Shift mode: every flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc budget {reference inputs outputs delay} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# In shift every port has half the 10 ns period.
set shift [expr {$top_mode eq "shift"}]

# residual input
budget $core [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}] [get_ports s_axis_tready] \
  [expr {$shift ? 5000 : 360}]

# whitening output
budget $core [get_ports m_axis_tready] [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] \
  [expr {$shift ? 5000 : 410}]

# channel-estimate bus
budget $core [get_ports {chest_in[*]}] {} [expr {$shift ? 5000 : 495}]
budget $core {} [get_ports {chest_out[*]}] [expr {$shift ? 5000 : 450}]

# APB
budget $apb [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}] 5000

# scan chains, 0 to 15 on clk and 16 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_delay [expr {$shift ? 5000 : 0}]
budget $core $core_scan_in $core_scan_out $scan_delay
budget $apb [get_ports {scan_in[16]}] [get_ports {scan_out[16]}] $scan_delay
if {$top_mode eq "func"} {
  # In function scan_en holds every flop on its D input, so nothing reads the
  # chain inputs and the chain outputs carry no data.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  budget $core [get_ports {scan_en test_mode}] {} $scan_delay
}

# In the flow, paths from the scan controls and into or out of the chain
# ports take ten core cycles, as they do at the 10 ns shift clock, so that
# the enable tree is not built for 904 ps. Their hold checks stay where they
# are.
if {$top_mode eq "flow"} {
  set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
  set_multicycle_path 10 -setup -from $scan_inputs
  set_multicycle_path 9 -hold -from $scan_inputs
  set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
  set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
  # scan_en and test_mode are budgeted on clk, so their paths into the pclk
  # flops fall under the clk-to-pclk bound below, which outranks the
  # multicycle. They get the same ten core cycles; in the sign-off modes they
  # are held by case analysis.
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency \
    -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# resets
# Both resets are asynchronous at the pins and only feed their synchronizers,
# so each path is bounded to one core period and has no hold check.
set_max_delay 904 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The APB handshake and its held data cross through synchronizers, so each
# direction is bounded to one core period and has no hold check.
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 904 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
