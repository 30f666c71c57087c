source [file join [file dirname [info script]] clusters_strip.tcl]
set place_seed 1
