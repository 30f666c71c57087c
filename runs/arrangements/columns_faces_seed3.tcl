source [file join [file dirname [info script]] columns_faces.tcl]
set place_seed 3
