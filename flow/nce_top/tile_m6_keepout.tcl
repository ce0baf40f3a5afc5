# nce_top: M6 kept off the tiles
#
# The tile's view obstructs M1 to M6 from 0.607 to 84.983 um across its
# 85.968 um width and carries its VDD and VSS pins on M6 up to 84.888 um,
# so about 1 um of M6 at the tile's east edge and at its south edge stays
# open. The router ran signal wires on M6 into that strip and ended each
# time with shorts it could not clear, at the tiles' east edge and 5.96 um
# from the edge of the row (after twelve passes): on run top-ports one net
# of u_chest_a shorted to VSS and to u_tile7's obstruction at (572.34,
# 219.78), and the trial run top-ctsviews had two such nets, at u_tile6 and
# u_tile7. LVS caught the short of run top-ports. The tiles have no signal
# pin on M6 (their pins are on M5), so an obstruction on M6 over each tile's
# whole outline, with a margin, takes nothing the top needs. It is made
# before global route, so that the guides avoid it too.

proc tile_m6_keepout {margin_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M6]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nce_tile"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr count
  }
  if {$count != 8} {
    error "tile_m6_keepout: $count tiles found, 8 expected"
  }
  puts "tile_m6_keepout: M6 obstructed over $count tiles with a margin of $margin_um um"
}
