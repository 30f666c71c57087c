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

# Nets that the new routes led round get their slew and load mended. An antenna buffer's
# large input at the far end of a long wire stays on a weak driver where the layout's
# extraction reads the net within the repair's margin: sign-off read 82.66 fF against
# 81.49 and 1.52 ns at the buffer from a buf_1 (run r122). A buffer of drive 1 or 2 that
# drives an antenna buffer takes drive 4 first.
extract_corners $::env(STAGE_OUT).routed
global_route -start_incremental
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match antenna_buffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {[regexp {^sky130_fd_sc_hd__buf_[12]$} [[$source getMaster] getName]] && ![$source isDoNotTouch]} {
    puts "Antenna: [$source getName] ([[$source getMaster] getName]) drives [$inst getName], sized to buf_4"
    replace_cell [$source getName] sky130_fd_sc_hd__buf_4
    foreach pin {A X} {
      set wire [[[$source findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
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
