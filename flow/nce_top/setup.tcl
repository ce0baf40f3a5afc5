# Paths and timing setup shared by the nce_top stages

set root [file normalize [file join [file dirname [info script]] .. ..]]
set build [file normalize $::env(NCE_BUILD)]
set platform $::env(FLOW_HOME)/platforms/asap7
set tile_views [file normalize $::env(TILE_VIEWS)]

# timing at the slow corner
# Setup is judged at SS through placement, so only that corner is read.
proc read_timing {sdc} {
  suppress_message STA 1212
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $::tile_views/nce_tile_slow.lib
  read_liberty $::platform/lib/NLDM/fakeram_256x64.lib
  read_sdc $sdc
  source $::platform/setRC.tcl
}

# timing at the slow and fast corners, for the tree and after it
# The SRAM has a typical view only, which both corners read. Its derate in
# the SDC covers the difference.
proc read_corners {sdc} {
  suppress_message STA 1212
  define_corners SS FF
  foreach corner {SS FF} view {slow fast} {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $::tile_views/nce_tile_$view.lib
    read_liberty -corner $corner $::platform/lib/NLDM/fakeram_256x64.lib
  }
  read_sdc $sdc
  source $::platform/setRC.tcl
  # The tree runs on M5 to M7, which have a third of the resistance that the
  # platform assumes for clock wires.
  set_wire_rc -clock -layer M5
}
