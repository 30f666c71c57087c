# Arrangement 3: arrangement 2 with only a strip along the outer east column's port
# faces taking cells in the east channel
source [file join [file dirname [info script]] clusters.tcl]
set east_channel_strip 20.0
