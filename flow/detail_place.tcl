# Design repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]
read_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Reset trees of both domains, which repair leaves alone from here on
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree core u_core_reset.stage2_q*
build_reset_tree packet u_pkt_if.u_pkt_reset_sync.stage2_q*
estimate_parasitics -placement

# Slew, capacitance and fanout; this also builds the buffer tree of scan_en.
repair_design

# Setup only: hold waits for the clock tree.
repair_timing -setup

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_stage
write_verilog $::env(STAGE_OUT).v
