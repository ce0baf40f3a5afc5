# nce_top power grid and the bump array that feeds it

source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps, a pair in every channel
# The tiles' halo cuts M5 and M6 back to the channels between tiles, which
# are about 9 um wide, so a channel's cells reach M7 only through a strap that
# stands inside it. At a 10.8 um pitch the channel between u_tile6 and u_tile7
# held a VDD strap only, and its VSS reached the grid down 25 um or more of
# M5 from the spine: run top-ports dropped 4.33% there. An eighth of the tile
# pitch puts the same VSS-VDD pair in the middle of every channel.
set tile_left [[ord::get_db_block] findInst u_tile0]
set tile_right [[ord::get_db_block] findInst u_tile1]
set tile_pitch [ord::dbu_to_microns [expr {[[$tile_right getBBox] xMin] - [[$tile_left getBBox] xMin]}]]
set channel_middle [ord::dbu_to_microns [expr {([[$tile_left getBBox] xMax] + [[$tile_right getBBox] xMin]) / 2}]]
set m7_width 0.544
set m7_pitch [expr {round($tile_pitch / 8 * 1000) / 1000.0}]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_first [expr {$channel_middle - $m7_pitch / 4 - $core_x}]
set m7_offset [expr {round(fmod($m7_first, $m7_pitch) * 1000) / 1000.0}]
puts "M7 straps: pitch $m7_pitch um, offset $m7_offset um, channel middle $channel_middle um"

# core grid
set top_width 1.6
set top_pitch 8.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants V6 and V8 cuts further apart than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from the M7 straps onto their M6 pins
define_pdn_grid -name tiles -macro -cells nce_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, M5 straps onto their M4 pins
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# The bump array and sign-off's feed points are written from this database
# by power_sources.tcl.

write_db $build/3_pdn.odb
