# Session setup shared by the tile's stages

set root $::env(TILE_ROOT)
set build $::env(TILE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file $root/constraints/nce_tile.sdc
set_thread_count 4

proc tile_libraries {corner} {
  set folder $::platform/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc tile_read_libraries {{corner SS}} {
  # The kit's Liberty has timing groups on output pins, which STA reports
  # and ignores.
  suppress_message STA 1212
  foreach file [tile_libraries $corner] {
    read_liberty $file
  }
}

# Slow and fast corners together, for repair after the clock tree
proc tile_read_corners {} {
  suppress_message STA 1212
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [tile_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Every warning while the SDC is read stops the stage, so that a name that
# matches nothing can't pass unseen.
proc tile_read_sdc {file} {
  rename ::sta::sta_warn ::sta::tile_warn
  proc ::sta::sta_warn {id message} {
    error "SDC warning $id: $message"
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::tile_warn ::sta::sta_warn
  if {$failed} {
    error "reading $file: $result"
  }
}

# Cells the stages may not add
proc tile_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* SDFL* *SRAM*}]
}

# Parasitics estimated from placement
proc tile_parasitics {} {
  source $::platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um. The tree will run on
  # M5 (19 ohm/um), so clock nets are estimated on that layer.
  set_wire_rc -clock -layer M5
}

# Unconstrained endpoints and other gaps in the constraints. Between the
# scan swap and stitching every SI pin is open, so that stage leaves out
# the endpoint check.
proc tile_check_setup {{endpoints 1}} {
  set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
  if {$endpoints} {
    lappend checks -unconstrained_endpoints
  }
  if {![check_setup -verbose {*}$checks]} {
    error "check_setup found gaps in the constraints"
  }
}

# Supply pins that reach no net, and grids that reach no cell. Cells touch
# the rails only once legalized, so earlier stages check the grid alone.
proc tile_check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  set scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope
  }
}

# Macros must be fixed inside the core, on the site grid and apart
proc tile_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0
        || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend illegal [$inst getName]
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend illegal [$inst getName]
      }
    }
  }
  if {[llength $illegal]} {
    error "illegal macros: [lsort -unique $illegal]"
  }
  puts "tile_check_macros: [llength $macros] macros, all legal"
}
