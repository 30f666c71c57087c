# Access points of every instance pin, turned macros included, as the detailed router's
# pin-access step finds them; it fails when a pin has none.
source [file join [file dirname [info script]] settings.tcl]
read_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer
pin_access
