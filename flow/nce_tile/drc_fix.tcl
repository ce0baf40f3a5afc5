# nce_tile: the router's last violations, mended on the ECO's database
#
# The router stops after 12 passes and lists what it could not clear in
# reports/5_route_drc.rpt. This stage reads that list. Where none is left the
# database passes through. Otherwise every signal net in a violation loses
# its wires and the router runs again on the stored guides. Where the clock
# net is in a violation, its non-default rule is taken off first: the net
# runs from the clk pin to the tree's first buffer, and its wider wire at the
# pin can't keep its spacing to a port pin one track away, where place_pins
# can put one (st_idle, on run 0726e1dd).
#
# The stage is not in the chain to the GDS (make tile-fix runs it alone): on
# run 0726e1dd the router, started again on the routed database, found 280
# violations in its first pass, where the routing session had left one, and
# cleared none of them. This version stopped (by hand) in its second pass;
# a first one, which moved the port pin instead and gave both nets new
# guides by incremental global routing, read 280 after its first two passes
# and stopped in its third with DRT-1231 (a pin without access point).
#
# The stage fails if the router leaves any violation, or if a violation names
# no signal net.
source $::env(TILE_ROOT)/flow/nce_tile/setup.tcl

read_db $build/5_eco.odb
set block [ord::get_db_block]
set reports $build/reports
set_thread_count 8

# The router's list: "violation type: T", "srcs: net:A net:B ...",
# "bbox = (x, y) - (x, y) on Layer L". Any other line stops the stage.
proc drc_fix_read {path} {
  set violations {}
  set file [open $path]
  set current {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {[llength $current]} { lappend violations $current }
      set current [dict create type $type nets {} other {} layer ""]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict lappend current nets $name
        } else {
          dict lappend current other $source
        }
      }
    } elseif {[regexp {^bbox = .* on Layer (\S+)$} $line -> layer]} {
      dict set current layer $layer
    } else {
      close $file
      error "drc_fix: unparsed line in $path: $line"
    }
  }
  close $file
  if {[llength $current]} { lappend violations $current }
  return $violations
}

set violations [drc_fix_read $reports/5_route_drc.rpt]
puts "drc_fix: [llength $violations] violations left by the router"
if {![llength $violations]} {
  write_db $build/5_fix.odb
  return
}

set_routing_layers -signal M2-M6 -clock M5-M6
set clock_name [[[$block findBTerm clk] getNet] getName]

set nets {}
foreach violation $violations {
  set names [dict get $violation nets]
  set signal [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name
  }]
  if {![llength $signal]} {
    error "drc_fix: a violation names no signal net: $violation"
  }
  puts "drc_fix: [dict get $violation type] on [dict get $violation layer]: $signal [dict get $violation other]"
  foreach name $signal {
    dict set nets $name 1
  }
}

if {[dict exists $nets $clock_name]} {
  set net [$block findNet $clock_name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "drc_fix: $clock_name takes the default rule instead of [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drc_fix: [dict size $nets] nets routed again: [dict keys $nets]"
file delete -force $reports/5_fix_drc.rpt
detailed_route \
  -output_drc $reports/5_fix_drc.rpt \
  -droute_end_iter 12 \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

if {![file exists $reports/5_fix_drc.rpt]} {
  error "drc_fix: the router wrote no violation list (reports/5_fix_drc.rpt)"
}
set left [drc_fix_read $reports/5_fix_drc.rpt]
if {[llength $left]} {
  error "drc_fix: the router left [llength $left] violations (reports/5_fix_drc.rpt)"
}
check_antennas -report_file $reports/5_fix_antenna.rpt

# Every net with a driver and a load must still have its wires
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "drc_fix: [llength $bare] nets have no wires: [lrange $bare 0 9]"
}
write_db $build/5_fix.odb
