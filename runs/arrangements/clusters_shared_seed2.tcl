source [file join [file dirname [info script]] clusters_shared.tcl]
set place_seed 2
