# nce_tile timing ECO on the routed database
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_route.odb
tile_read_corners
tile_read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tile_read_sdc $sdc_file

# Parasitics from the routed wires, read at both corners. The resizer
# still wants the wire estimate for its own checks.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_route.spef
}
tile_parasitics
report_wns
report_tns

# Flavour swaps only
# A swap between LVT and SLVT keeps the cell's footprint and pins, so the
# routing stays as it is. Buffering, cloning, pin swaps and other sizes
# would need the router again.
# The global router must be open for changes, or the swap crashes in its
# callback (addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin 3 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp -verbose
global_route -end_incremental
report_wns
report_tns
report_worst_slack -min
write_db $build/5_eco.odb
