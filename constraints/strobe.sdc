# Timing strobe, on core_clk
set strobe_clock [at_mean_arrival core_clk]

set_output_delay {*}$strobe_clock -max 5.4 [get_ports ts_strobe]
set_output_delay {*}$strobe_clock -min 0.0 [get_ports ts_strobe]
