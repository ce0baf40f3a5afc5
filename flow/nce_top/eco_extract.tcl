# nce_top: parasitics of the routed database, for the timing ECO
#
# Extraction runs in a session of its own: a database that has been through
# extract_parasitics loses the router's patches (final.tcl writes its
# database before extracting for the same reason), so eco.tcl reads this
# SPEF into a fresh read of the routed database.

source [file join [file dirname [info script]] setup.tcl]
# TOP_ECO_FROM names the routed database (default 5_route), for a second
# round on the ECO's own result.
set from [expr {[info exists ::env(TOP_ECO_FROM)] ? $::env(TOP_ECO_FROM) : "5_route"}]
read_db $build/$from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$from.spef
