# Reset inputs
set reset_core_clock [at_mean_arrival core_clk]
set reset_packet_clock [at_mean_arrival pkt_clk]
set_input_delay {*}$reset_core_clock 0.0 [get_ports core_rst_n]
set_input_delay {*}$reset_packet_clock 0.0 [get_ports pkt_rst_n]

# Both resets are asserted asynchronously and released through a reset synchronizer
# in their own domain, so they are bounded rather than timed to a clock edge. The
# bound stays below the faster clock's period to keep the reset tree short.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n pkt_rst_n}]
# Removal is settled by the synchronizer, which releases on its own clock.
set_false_path -hold -from [get_ports {core_rst_n pkt_rst_n}]
