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

global_placement -timing_driven -random_seed $place_seed -density $place_density

write_stage
