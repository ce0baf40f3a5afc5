# Dump the outline, macros, cells, pins and blockages of a database for render.py

read_db $::env(RENDER_DB)
set block [ord::get_db_block]
set out [open $::env(RENDER_BOXES) w]

proc box {out kind rect} {
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $out die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match *BUF* [$master getName]] || [string match *INV* [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  if {[$inst isPlaced]} { box $out $kind [$inst getBBox] }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] { box $out pin [$pin getBBox] }
}
close $out
