# Flip-flops far from the leaf buffer of their clock net move next to it.
#
# A clock net's wire to a lone far register sets that pin's slew: on the
# routed top of run top-splice two output-side flip-flops hung 81 and 113 um
# from their leaf buffers, and the wire to the farther one gave a clock slew
# of 77 ps at TT against the 60 ps limit. The register's data wires have the
# slack to be longer where the repair follows, as in the ECO's second step.
# Done after the tree instead, it took setup to -134.8 ps on run top-guarded
# (a counter that drives the output SRAMs' address moved 97 um away from
# them). The caller legalizes afterwards.
#
# Returns the number of flip-flops moved.
proc move_near_leaf {limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    # flip-flops only: the clock gates drive trees of their own
    if {![string match *DF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$clock_pin getAvgXY] ok x y
    lassign [$driver getAvgXY] ok dx dy
    set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$distance <= $limit} continue
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] lx ly
    $inst setLocation $lx $ly
    incr moved
    puts [format "near_leaf: %s moved next to %s (%.1f um away)" [$inst getName] [$driver_inst getName] $distance]
  }
  return $moved
}
