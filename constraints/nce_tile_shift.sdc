# nce_tile, mode shift
set tile_mode shift
source [file join [file dirname [file normalize [info script]]] nce_tile.sdc]
