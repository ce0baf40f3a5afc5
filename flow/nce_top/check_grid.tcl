# Connectivity of the nce_top supply grid; the grid is fed at bumps, so it has no pins

read_db $::env(CHECK_DB)
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
