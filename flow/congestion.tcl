# Trial global route of the placed design, for the congestion map
source [file join [file dirname [info script]] settings.tcl]
read_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
