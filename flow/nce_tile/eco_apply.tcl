# nce_tile: apply the ECO's flavour swaps to the routed database
#
# eco.tcl decides the swaps in a session that extracts the routed wires and
# reads the SPEF; the database of that session came out with nine shapes on
# M2 that sign-off's lvs found missing from the GDS. Here the swaps are made
# on a fresh read of the routed database, by odb alone (swapMaster keeps the
# footprint, the pins and every wire), and written as the ECO's database.
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

if {[file exists $build/reports/5_eco_repaired.txt]} {
  error "eco_apply: [exec cat $build/reports/5_eco_repaired.txt]; the swaps alone are not the ECO"
}
read_db $build/5_route.odb
set block [ord::get_db_block]
set names [split [string trim [read [set file [open $build/reports/5_eco_swaps.txt]]]] \n]
close $file
set names [lsearch -all -inline -not -exact $names {}]

set done {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {$plain ni $names} continue
  set old [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $old]} {
    error "$plain is $old, not an LVT cell"
  }
  set new [string range $old 0 end-1]SL
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "no master $new for $plain"
  }
  $inst swapMaster $master
  puts "eco_apply: $plain $old -> $new"
  lappend done $plain
}
if {[llength $done] != [llength $names]} {
  error "eco_apply: [llength $names] swaps listed, [llength $done] made"
}

# Every net with a driver and a load must still have its wires
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "[llength $bare] nets have no wires: [lrange $bare 0 9]"
}
write_db $build/5_eco.odb
