# Session setup shared by the hand-off scripts

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] .. ..]]
set corners {SS TT FF}

# Kit cells, and at the top the tile's view and the SRAM
# The SRAM has a typical view only, which every corner reads.
proc handoff_libraries {corner} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  if {$::level eq "nce_top"} {
    set view [dict get {SS slow TT typ FF fast} $corner]
    lappend files $::env(HANDOFF_TILE_VIEWS)/nce_tile_$view.lib
    lappend files $::platform/lib/NLDM/fakeram_256x64.lib
  }
  return $files
}

proc handoff_spef {corner} {
  return [string map [list % $corner] $::env(HANDOFF_SPEF)]
}

# Every corner in one session, each with its own parasitics
proc handoff_read_corners {} {
  suppress_message STA 1212
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [handoff_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc handoff_read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [handoff_spef $corner]
  }
}

# Any warning while an SDC is read stops the session, so that a name that
# matches nothing can't pass unseen.
proc handoff_strict {script} {
  rename ::sta::sta_warn ::sta::handoff_warn
  proc ::sta::sta_warn {id message} {
    error "SDC warning $id: $message"
  }
  set failed [catch {uplevel #0 $script} result options]
  rename ::sta::sta_warn {}
  rename ::sta::handoff_warn ::sta::sta_warn
  if {$failed} {
    return -options $options $result
  }
}

# Worst slack and total negative slack of each corner, in ps
proc handoff_slacks {} {
  set figures {}
  foreach corner $::corners {
    foreach side {max min} {
      set scene [sta::find_scene $corner]
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend figures [format "%s %s worst %.3f total %.3f" $corner $side $worst $total]
    }
  }
  return $figures
}
