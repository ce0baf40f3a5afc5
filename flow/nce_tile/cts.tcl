# nce_tile clock tree
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/4_place.odb
# The tree is built with the slow corner alone: with the fast libraries
# loaded as well, the builder finds no layout for its dummy loads (CTS-0118).
tile_read_libraries
tile_read_sdc $sdc_file
tile_parasitics
tile_dont_use

# Clock tree
# Strong LVT buffers with their wires on M5 and M6, which have a third of
# the resistance of the lower layers.
set_routing_layers -signal M2-M6 -clock M5-M6
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement

write_db $build/5_1_tree.odb
