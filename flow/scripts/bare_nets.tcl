# Stops when a net with a driver and a load has no wires
#
#   source flow/scripts/bare_nets.tcl
#   check_bare_nets "after the ECO"
#
# A routed database must keep every signal net's wires through an ECO; a net
# whose wires were taken off and not routed again would reach the GDS open.
proc check_bare_nets {when} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] nets have no wires $when: [lrange $bare 0 9]"
  }
  puts "bare nets: none $when"
}
