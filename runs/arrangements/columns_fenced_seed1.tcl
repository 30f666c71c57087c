source [file join [file dirname [info script]] columns_fenced.tcl]
set place_seed 1
