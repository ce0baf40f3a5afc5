# Standalone SDC of one mode, written from the committed constraints on the final layout
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set constraints [file normalize $root/constraints]
set sdc_file $constraints/${level}_$mode.sdc
if {![file exists $sdc_file]} {
  error "no constraints for $level in mode $mode ($sdc_file)"
}

read_db $::env(HANDOFF_DB)
handoff_read_corners
handoff_read_parasitics

namespace eval ::handoff {
  variable commands {}
  variable queries {}
  variable files {}
  variable references {}
}

# Recorded commands
# Each SDC command is written out with its arguments as the timer got them,
# so expressions, procs and at_mean_arrival become plain numbers and pins.
# Object lists keep the query that made them where one did.
set recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_false_path set_multicycle_path
  set_max_delay set_min_delay set_clock_groups set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout}
set queried {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
  all_clocks all_registers}
set refused {group_path set_clock_sense set_sense set_data_check set_logic_dc set_logic_one
  set_logic_zero set_max_time_borrow set_min_pulse_width set_fanout_load set_port_fanout_number
  set_resistance set_wire_load_model set_wire_load_mode set_operating_conditions set_ideal_network
  set_ideal_latency set_ideal_transition set_clock_gating_check set_max_area}

# OpenSTA reads each caller's command as a list to find the SDC line it
# reports, so the wrappers call through eval rather than with {*}.
foreach command $recorded {
  rename ::$command ::handoff::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    eval [linsert $args 0 ::handoff::sdc_COMMAND]
  }]
}

foreach command $queried {
  rename ::$command ::handoff::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [eval [linsert $args 0 ::handoff::sdc_COMMAND]]
    ::handoff::remember $result COMMAND $args
    return $result
  }]
}

proc ::handoff::remember {result command arguments} {
  variable queries
  if {[llength $result]} {
    dict set queries $result "\[[string trim "$command $arguments"]\]"
  }
}

# The writer would drop what these mean, so a constraint file that uses one
# stops here until the writer knows it.
foreach command $refused {
  proc ::$command {args} [list error "the hand-off SDC writer does not know $command"]
}

proc ::handoff::object_name {object} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return {}
  }
  switch $type {
    Port { return [list get_ports [sta::get_full_name $object]] }
    Pin { return [list get_pins [sta::get_full_name $object]] }
    Instance { return [list get_cells [sta::get_full_name $object]] }
    Net { return [list get_nets [sta::get_full_name $object]] }
    Clock { return [list get_clocks [sta::get_name $object]] }
    LibertyCell { return [list get_lib_cells [[$object liberty_library] name]/[$object name]] }
  }
  error "the hand-off SDC writer can't name a $type ($object)"
}

# An argument as SDC text
proc ::handoff::render {argument} {
  variable queries
  if {[dict exists $queries $argument]} {
    return [dict get $queries $argument]
  }
  set objects [concat {*}$argument]
  if {![llength $objects] || [object_name [lindex $objects 0]] eq ""} {
    return [list $argument]
  }
  set groups {}
  foreach object $objects {
    set named [object_name $object]
    if {$named eq ""} {
      error "mixed objects and words in one argument: $argument"
    }
    dict lappend groups [lindex $named 0] [lindex $named 1]
  }
  set parts {}
  dict for {query names} $groups {
    if {[regexp {^[][\w/.$ ]+$} [join $names]]} {
      lappend parts "\[$query {[join $names]}\]"
    } else {
      lappend parts "\[$query [list $names]\]"
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc ::handoff::file_lines {file} {
  variable files
  if {![dict exists $files $file]} {
    set channel [open $file]
    dict set files $file [split [read $channel] \n]
    close $channel
  }
  return [dict get $files $file]
}

# The comment block that stands above a command, as {file index text} for
# each line. Sibling blocks and earlier branches are passed over. A command
# with no comment of its own in its block takes the one above the block,
# since Tcl runs the bodies of if and foreach in the caller's frame.
proc ::handoff::comment_above {file line} {
  set lines [file_lines $file]
  set found {}
  set depth 0
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    set opens [expr {[string index $text end] eq "\{"}]
    set closes [expr {[string index $text 0] eq "\}"}]
    if {$depth > 0} {
      if {$closes && !$opens} {
        incr depth
      } elseif {$opens && !$closes} {
        incr depth -1
      }
      continue
    }
    if {$text eq ""} break
    if {[string index $text 0] eq "#"} {
      set found [linsert $found 0 [list $file $index $text]]
      continue
    }
    if {[llength $found]} break
    if {$closes} {
      incr depth
    }
  }
  return $found
}

# Comments above the command in the constraint files. Inside a proc of
# theirs, the comment at the call counts.
proc ::handoff::comments {} {
  set found {}
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {![dict exists $frame file] || ![dict exists $frame line] || [dict exists $frame level]} continue
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] ne $::constraints} continue
    if {[regexp {^\s*source\s} [dict get $frame cmd]]} continue
    lappend found {*}[comment_above $file [dict get $frame line]]
  }
  return $found
}

# Where a budget counts from: the register that at_mean_arrival chose, with
# its clock arrival, the registers' mean and their range at each corner
proc ::handoff::reference_note {pin} {
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  foreach corner $::corners {
    set times {}
    dict for {register corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set times [lsort -real $times]
    lappend figures [format "%s %.1f, %.1f, %.1f to %.1f" $corner [expr {[dict get $arrivals $corner] * 1e12}] \
      [expr {[dict get $means $corner] * 1e12}] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}]]
  }
  return [list \
    "# Budgets on $clock count from the clock at [sta::get_full_name $pin], the register" \
    "# nearest the mean arrival of $clock at the [dict size $pins] registers. The arrival there, the mean" \
    "# and the range, in ps: [join $figures {; }]."]
}

proc ::handoff::record {command arguments} {
  variable commands
  variable references
  set words [list $command]
  set notes {}
  foreach argument $arguments {
    lappend words [render $argument]
    if {[lindex $words end-1] eq "-reference_pin" && $argument ni $references} {
      lappend references $argument
      set notes [reference_note $argument]
    }
  }
  lappend commands [list $command [join $words] [comments] $notes]
}

# Constraints
set ::clock_tree_built 1
handoff_strict [list source $sdc_file]

# The standalone file, and the one for the timing views without drivers
proc ::handoff::write {file header drivers} {
  variable commands
  set channel [open $file w]
  puts $channel [join $header \n]
  set last {}
  foreach entry $commands {
    lassign $entry command text comments notes
    if {!$drivers && $command eq "set_driving_cell"} continue
    if {$comments ne $last && [llength $comments]} {
      puts $channel ""
      foreach comment $comments {
        puts $channel [lindex $comment 2]
      }
    }
    set last $comments
    foreach note $notes {
      puts $channel $note
    }
    puts $channel $text
  }
  close $channel
}

set header [list \
  "# $level, mode $mode, for the hand-off: times in ps, loads in fF" \
  "# Generated by flow/handoff/sdc.tcl (make handoff) from constraints/${level}_$mode.sdc" \
  "# on the final layout. Do not edit."]
::handoff::write $out/${level}_$mode.sdc $header 1
file mkdir $out/work
::handoff::write $out/work/${level}_${mode}_model.sdc [concat $header \
  [list "# Without drivers, for write_timing_model, which would count the clock's driver into every arc."]] 0

# Slack as the committed constraints give it, for the check that reads the
# standalone file back. The loads were set after the parasitics were read,
# so these are read again first.
handoff_read_parasitics
set channel [open $out/work/${level}_${mode}_slacks.txt w]
puts $channel [join [handoff_slacks] \n]
close $channel
puts "$level $mode: [llength $::handoff::commands] commands, [llength $::handoff::references] reference pins"
puts [join [handoff_slacks] \n]

puts "HANDOFF DONE"
