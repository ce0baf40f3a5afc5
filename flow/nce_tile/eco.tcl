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
# A swap between LVT and SLVT keeps the cell's size and pins, so the routing
# stays as it is. Every other move would need the router again, and
# -match_cell_footprint alone still let repair change drive strengths, which
# left overlaps for the fill stage. The widths are compared afterwards.
set widths {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}

# The global router must be open for changes, or the swap crashes in its
# callback (addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
global_route -end_incremental

set resized {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $widths [$inst getName]]
      || [dict get $widths [$inst getName]] != [[$inst getMaster] getWidth]} {
    lappend resized [$inst getName]
  }
}
if {[llength $resized]} {
  error "ECO changed the size of [llength $resized] cells: [lrange $resized 0 9]"
}
report_wns
report_tns
report_worst_slack -min
write_db $build/5_eco.odb
