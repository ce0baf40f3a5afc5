# nce_tile timing view at one corner (TILE_CORNER SS, TT or FF, named TILE_VIEW)
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The view is written without drivers on the inputs,
# because write_timing_model would count the clock driver into every arc.
set corner $::env(TILE_CORNER)
set stage $::env(TILE_VIEW_STAGE)
set source [dict get {place 4_place.odb cts 5_cts.odb final final.odb} $stage]
read_db $build/$source
tile_read_libraries $corner
set tile_drivers 0
tile_read_sdc $sdc_file

# Parasitics
# The routed tile is read with its extracted SPEF and its built tree, the
# tile after its clock tree with the tree and placement estimates. The placed
# one is estimated with ideal clocks: its clock pin then carries every flop's
# clock pin (about 1.5 pF) and its tree path is the unbuffered net's delay,
# so the top's tree builder can't balance against it.
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  tile_read_sdc $sdc_file
  read_spef $build/final.spef
} elseif {$stage eq "cts"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  tile_read_sdc $sdc_file
  tile_parasitics
  estimate_parasitics -placement
} else {
  tile_parasitics
  estimate_parasitics -placement
}

set view $::env(TILE_VIEW)
write_timing_model -library_name nce_tile_$view -cell_name nce_tile $build/nce_tile_$view.lib
