# Front end, on core_clk
set frontend_clock [at_mean_arrival core_clk]
set frontend_inputs [get_ports {fe_valid fe_i[*] fe_q[*]}]
set frontend_outputs [get_ports {fe_freq_word[*] fe_freq_load}]

set_input_delay {*}$frontend_clock -max 7.8 $frontend_inputs
set_input_delay {*}$frontend_clock -min 0.0 $frontend_inputs
set_output_delay {*}$frontend_clock -max 7.8 $frontend_outputs
set_output_delay {*}$frontend_clock -min 0.0 $frontend_outputs
