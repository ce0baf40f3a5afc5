# nce_tile constraints, in ps and fF

# Mode
# The mode files set tile_mode to func or shift before sourcing this file.
# The flow reads it alone and leaves scan_en and test_mode free, so that
# shift paths are timed at the func period and get their hold repair.
if {![info exists tile_mode]} {
  set tile_mode flow
}

# clk
set period [dict get {flow 904 func 904 shift 10000} $tile_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
if {$tile_mode eq "func"} {
  # Function runs with scan shift and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$tile_mode eq "shift"} {
  # In shift mode every flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# A timing model is written without drivers (tile_drivers 0), because
# write_timing_model would add the clock driver to every arc.
if {![info exists tile_drivers] || $tile_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Delays outside the tile, counted from the mean clock arrival at the
# registers. A spine link takes about 480 ps in the top and 100 ps in the
# tile, so the top gets 600 of the 904 ps. Reset and scan enable fan out to
# thousands of flops here, and the tile keeps the larger share of those.
# The derivation is in doc/tile_flow.rst.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch and result ports
set spine_inputs [get_ports {disp_valid disp_data[*] disp_last res_grant}]
set spine_outputs [get_ports {disp_credit res_req res_valid res_data[*] res_last st_idle}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Reset and test controls
set controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 300 $controls
set_input_delay {*}$outside -min 0 $controls

# Scan chain ports
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan controls in the flow
# The flow leaves scan_en and test_mode free, so its paths from them and
# through the chain ports would be repaired for 904 ps. They never need it:
# in func both controls are held at 0 by case analysis, and in shift the
# clock is 10 ns. These paths take ten core cycles in the flow alone, and
# keep their hold checks. The sign-off modes never read this block.
if {$tile_mode eq "flow"} {
  set scan_controls [get_ports {scan_en test_mode scan_in[*]}]
  set_multicycle_path 10 -setup -from $scan_controls
  set_multicycle_path 9 -hold -from $scan_controls
  set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
  set_multicycle_path 9 -hold -to [get_ports {scan_out[*]}]
}
