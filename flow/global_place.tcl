# Global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Port buffers keep the outside load off the logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The tie cell breaks a poly rule beside some cells unless it has a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

global_placement -timing_driven -density $place_density

write_stage
