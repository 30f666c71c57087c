# Scan chains, on the shift clocks
# Chain 7 holds the pkt_clk flops and chains 0 to 6 the core_clk flops.
set scan_core_clock [at_mean_arrival core_clk]
set scan_packet_clock [at_mean_arrival pkt_clk]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$scan_core_clock -max 10.0 $scan_core_inputs
set_input_delay {*}$scan_core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$scan_core_clock -max 10.0 $scan_core_outputs
set_output_delay {*}$scan_core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$scan_packet_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$scan_packet_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$scan_packet_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_packet_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan enable
set_input_delay {*}$scan_core_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$scan_packet_clock -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$scan_packet_clock -min 0.0 [get_ports scan_en] -add_delay
