# nce_tile detailed routing
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_grt.odb
tile_read_corners
tile_read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The router runs on eight threads, pinned, since it repeats exactly only
# at a fixed count.
set_thread_count 8
set reports $build/reports
set_routing_layers -signal M2-M6 -clock M5-M6

# Passes are capped at 12. On the tile the router was down to 9 violations
# after two hours on eight threads, and its first stubborn-tile pass then ran
# for more than 13 minutes without removing one, so what remains after the
# cap is left to a repair stage on the routed database.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 12 \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

# Antennas left by the router
check_antennas -report_file $reports/5_route_antenna.rpt
write_db $build/5_route.odb
