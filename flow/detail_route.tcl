# Detailed route on met1 to met4; met5 carries the supplies alone
source [file join [file dirname [info script]] settings.tcl]
read_built_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The router places diodes of its own antenna repair, and the later stages check the
# placement with the tie cell's padding.
set_placement_padding -masters $npc_cells -left 1 -right 1
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_placement -verbose

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
report_design_area

write_stage
