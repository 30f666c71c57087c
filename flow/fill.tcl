# Filler cells in every gap of the rows
source [file join [file dirname [info script]] settings.tcl]
read_built_stage

# Decap cells are left out: placed after routing, their met1 breaks spacing to wires.
filler_placement $fill_cells
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt

write_stage
