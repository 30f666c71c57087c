# Scan outputs in func
# The last flop of each chain is a functional register, so its scan output
# is given half a period on the chain's clock.
set scan_core_clock [at_mean_arrival core_clk]
set scan_packet_clock [at_mean_arrival pkt_clk]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_output_delay {*}$scan_core_clock -max 6.0 $scan_core_outputs
set_output_delay {*}$scan_core_clock -min 0.0 $scan_core_outputs
set_output_delay {*}$scan_packet_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_packet_clock -min 0.0 [get_ports {scan_out[7]}]
