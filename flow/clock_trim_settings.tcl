# Settings of the routed trim of the core_clk tree, read after clock_settings.tcl

# Routed trim (flow/clock_trim.tcl): on the routed database's extraction at ss with the
# clock tree check's derate, a cell whose latest leaf stands more than clock_trim_least
# before the target gets the chain of delay cells whose delay comes nearest to what it
# lacks, passing it by no more than the tolerance. The target is the arrival that
# clock_trim_share of the registers reach. Each cell's delay is the ss library's into a
# clock buffer's input beside it (about 0.015 pF at 0.1 to 0.2 ns of input transition),
# with the 5% late derate.
set clock_trim_delays {sky130_fd_sc_hd__clkbuf_2 0.28 sky130_fd_sc_hd__clkdlybuf4s15_2 0.46 sky130_fd_sc_hd__clkdlybuf4s25_2 0.59 sky130_fd_sc_hd__clkdlybuf4s50_2 1.01}
set clock_trim_share 0.995
# The target is no later than clock_trim_latest: with the leaves trimmed into the window
# below it, the mean arrival stays within 0.15 ns of release 1.4's 3.528 ns (clock tree
# check at ss with the derate). Leaves later than the target by more than the speed-up
# tolerance get larger cells on their paths first.
set clock_trim_latest 3.72
set clock_trim_speed_tolerance 0.02
set clock_trim_speed_rounds 6
set clock_trim_least 0.20
set clock_trim_tolerance 0.08
set clock_trim_most 3
set clock_trim_rounds 3
# A memory gate that leads its capture flops by more than clock_trim_memory_lead gets the
# chain nearest to its lead that makes it lag them by no more than clock_trim_memory_lag,
# inside the bounds of 0.125 ns ahead and 0.25 ns after. The lag leaves 0.10 ns to the
# bound, since a clkbuf_2 in front of u_cap1's gate turned a lead of 0.088 ns into a lag
# of 0.294 ns where the table's 0.28 ns gave 0.19 (run r104).
set clock_trim_memory_lead 0.06
set clock_trim_memory_lag 0.15
set clock_trim_memory_bound_lead 0.125
set clock_trim_memory_bound_lag 0.25
# Before any delay cell, a cell more than clock_trim_slow_least early takes a smaller
# size where its transitions allow. On the routed extraction the register pins are held
# to 0.20 ns at ss: sign-off's 150 ps at tt is 0.225 to 0.246 ns at ss at the leaves
# (1.50 to 1.64 times, leaf probe), so 0.20 ns keeps a tenth of it free.
set clock_trim_slow_least 0.06
set clock_trim_sink_slew 0.20
