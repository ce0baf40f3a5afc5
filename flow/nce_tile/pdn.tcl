# nce_tile power grid
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/2_floorplan.odb
tile_read_libraries
tile_read_sdc $sdc_file

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# M1 and M2 rails under every row, M5 straps upright and M6 straps across.
# The M6 straps are the supply pins, so that the top reaches them with vias
# from M7 wherever its own straps cross the tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

tile_check_supplies 0
write_db $build/3_pdn.odb
