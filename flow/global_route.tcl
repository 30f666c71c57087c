# Global route, antenna and timing repair on its parasitics
source [file join [file dirname [info script]] settings.tcl]
read_built_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Capacity is cut here and not before placement, so that the placer never inflates cells by it.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The first route may end with gcell edges short, and the router then accepts the later
# incremental routes with edges short too. The count of each pass stands in the stage's
# log, and the run records give it for every candidate.
set_placement_padding -masters $npc_cells -left 1 -right 1
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_corners "Global route"

# Antennas and timing, with every net that moves routed again at the end. The SRAM
# inputs carry a gate area in their LEF copies, so nets into them are judged too.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
repair_design_every_net
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "Global route, first repair"

# Nets that the reroute led round the crowded channels get a second pass.
global_route -start_incremental
repair_design_every_net
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
estimate_parasitics -global_routing
report_corners "Global route repaired"
report_design_area

write_stage
