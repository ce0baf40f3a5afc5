# nce_top, mode shift
set top_mode shift
source [file join [file dirname [file normalize [info script]]] nce_top.sdc]
