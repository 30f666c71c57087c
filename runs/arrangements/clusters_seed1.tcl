source [file join [file dirname [info script]] clusters.tcl]
set place_seed 1
