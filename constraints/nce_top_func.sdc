# nce_top, mode func
set top_mode func
source [file join [file dirname [file normalize [info script]]] nce_top.sdc]
