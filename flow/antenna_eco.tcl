# A buffer beside each sink that the antenna check lists, then the touched nets routed again.
# The long wire then ends on the buffer's larger gate, and only a short stub reaches the sink.
source [file join [file dirname [info script]] settings.tcl]
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $npc_cells -left 1 -right 1

set channel [open $::env(STAGE_IN_SINKS)]
set sinks [split [string trim [read $channel]] \n]
close $channel

global_route -start_incremental
set count 0
foreach line $sinks {
  if {[llength $line] != 2} continue
  lassign $line net pin
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} { error "antenna sink $pin is not a pin of the design" }
  set db_pin [sta::sta_to_db_pin $sta_pin]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  # A kept port buffer is released for the insertion alone.
  set sink [$db_pin getInst]
  set kept [$sink isDoNotTouch]
  $sink setDoNotTouch 0
  insert_buffer -buffer_cell $antenna_buffer -load_pins $sta_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name antenna_buffer -net_name antenna_net
  $sink setDoNotTouch $kept
  incr count
}
puts "Antenna: $count buffers before sinks"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Nets that the new routes led round get their slew and load mended.
extract_corners $::env(STAGE_OUT).routed
global_route -start_incremental
repair_design_every_net 1
buffer_slow_sram_inputs
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

extract_corners $::env(STAGE_OUT)
report_corners "Antenna ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage
