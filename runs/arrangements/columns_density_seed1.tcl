source [file join [file dirname [info script]] columns_density.tcl]
set place_seed 1
