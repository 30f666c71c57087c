# SRAM macros
# Port 1 of every macro but u_fft is idle, and its wrapper ties the clock low.
# The timer does not see a tie cell as a constant, so the pins are held here.
set_case_analysis 0 [get_pins {u_bins*.u_sram/clk1 u_cap*.u_sram/clk1 u_comb.u_sram/clk1}]
