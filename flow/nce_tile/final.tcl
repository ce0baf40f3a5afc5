# nce_tile fill, final database and parasitics
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_eco.odb
tile_read_corners
tile_read_sdc $sdc_file

# Fill
# Each flavour gets fillers of its own implant, or the placer stops
# (DPL-0050).
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
tile_check_supplies

# Port names
# A net that bears a port's name without reaching that port is renamed. The
# netlist writer escapes it, and a reader then takes it for the port's bit:
# after buffer_ports the last flop of a chain drove a net named scan_out[0],
# which sign-off read as a second driver of the port and a loop through the
# port's buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$net getName] ne [[$bterm getNet] getName]} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_driver
  }
}

# Outputs
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Extraction
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
tile_read_sdc $sdc_file
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
set reports $build/reports

# Reports
report_tns > $reports/6_final_tns.txt
report_wns > $reports/6_final_wns.txt
report_worst_slack -min > $reports/6_final_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/6_final_min.txt
report_clock_skew > $reports/6_final_skew.txt
report_cell_usage -file $reports/6_final_cells.txt
foreach report {tns wns hold} {
  puts [string trim [exec cat $reports/6_final_$report.txt]]
}
report_design_area
