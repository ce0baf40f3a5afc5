# nce_tile, mode func
set tile_mode func
source [file join [file dirname [file normalize [info script]]] nce_tile.sdc]
