# Wires for a power measurement of a layout that missed the global-route gate. The
# route keeps its overflow and detailed routing stops after a few passes, so the
# result is never signed off; sign-off's power check reads its extracted wires.
source [file join [file dirname [info script]] settings.tcl]
read_built_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_cells -left 1 -right 1
global_route -allow_congestion -verbose

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $measure_route_passes -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
report_design_area

write_stage
