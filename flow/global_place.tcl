# Global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Port buffers keep the outside load off the logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The tie cell breaks a poly rule beside some cells unless it has a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

# The storage of the packet FIFOs packs so tightly that its read multiplexers
# overflowed H2 west of V1 in global routing, so its flops get room on both sides.
set fifo_flops [get_cells {u_pkt_if.u_report_fifo.storage* u_pkt_if.u_command_fifo.storage*}]
set_placement_padding -instances $fifo_flops -left $fifo_padding -right $fifo_padding

# The plan's regions are an option that is off: every plan tried so far fails global
# routing (runs r24 and r25), so the released placement is flat.
if {$placement_regions} {
  source [file join [file dirname [info script]] regions.tcl]
  build_regions
  set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]

  # Placement leaves buffering to the repair after it, whose cells then go where they serve.
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
  release_regions $before

  # Cells drawn to a neighbouring region crowd at its border. With the regions gone,
  # placement goes on from these places and spreads only what lies above the relief
  # density, so each unit stays where its region put it.
  global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $region_relief_density
} else {
  global_placement -timing_driven -density $place_density
}

write_stage
