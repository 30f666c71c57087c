# Packet streams, on pkt_clk
set packet_clock [at_mean_arrival pkt_clk]
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid}]

set_input_delay {*}$packet_clock -max 9.0 $packet_inputs
set_input_delay {*}$packet_clock -min 0.0 $packet_inputs
set_output_delay {*}$packet_clock -max 9.0 $packet_outputs
set_output_delay {*}$packet_clock -min 0.0 $packet_outputs
