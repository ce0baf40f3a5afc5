# Parasitic annotation of loaded nets
# A driver whose net has no load (a dummy clock load, an open output) gets
# no parasitics from extraction and does not count. Beyond 10,000 missing
# drivers the loads are not looked at, and the count stands as it is.
proc unannotated_loaded {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation not understood: [string range $text 0 200]"
  }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $count + $partial} {
    error "report_parasitic_annotation listed [llength $names] drivers for $count and $partial"
  }
  if {$count + $partial > 10000} {
    return [list $count $partial {}]
  }
  set loaded {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend loaded $name
    }
  }
  return [list [llength $loaded] 0 $loaded]
}
