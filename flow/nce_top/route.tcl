# nce_top detailed routing

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_grt.odb
set reports $build/reports

# The router runs on eight threads, pinned, since it repeats exactly only
# at a fixed count.
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7

# Passes are capped at 12, as in the tile, and what remains is left to a
# repair stage on the routed database.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 12 \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
write_db $build/5_route.odb
