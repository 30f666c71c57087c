# Settings of the core_clk tree (specification, sections Clock distribution and Clock power
# and routed balance), read by the tree stage, its routed trim and the tree's power estimate.
# They stand apart from settings.tcl so that a change here reruns the stages from the tree on.

# Cluster limits of each level
set clock_leaf_sinks 20
set clock_leaf_span 100.0
set clock_branch_leaves 8
set clock_branch_span 200.0
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_mid_branches 8
set clock_mid_span 300.0
set clock_mid_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_mids 8
set clock_tap_span 600.0
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_pin_offset 8.0

# Register gates stand in the middle buffer's place at the head of their group's subtree in
# each region, one gate for each cluster of the group's branches. A gate drives less than a
# middle buffer, since an sdlclkp_4 takes 0.66 ns into 0.1 pF at ss against a clkbuf_16's
# 0.38 ns.
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_branches 4
set clock_gate_span 200.0

# Leaves are built at the strong size and then sized by their load: the small size stays
# on a leaf only where every register pin below it keeps the small leaf's transition
# limit on the global route's estimate at ss (specification, section Clock power and
# routed balance, where the limit is derived from the routed transitions of runs r79
# and r80).
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_small_slew 0.13

# Balance at the tree stage: leg pads, then sizes towards one target
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_16
set clock_pad_step 0.30
set clock_pad_rounds 4
set clock_buffer_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_mid_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set clock_size_rounds 3
set clock_size_passes 2
set clock_size_tolerance 0.05
set clock_target_share 0.995
set clock_target_margin 0.12
# Delay cells in front of early leaves are placed by the routed trim alone, on the routed
# wires; the tree stage places none (release 1.4 placed 886 on the global route's
# estimate, which the routed wires then moved).
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set clock_delay_rounds 0
set clock_delay_step 0.16
set clock_delay_most 4
set clock_delay_margin 0.12

# Transition limits on the global route's estimate at ss: sign-off allows 150 ps at
# register clock pins at tt, about 0.23 ns at ss, and routed leaves came out up to
# 0.10 ns slower than their estimate (run r76)
set clock_sink_slew 0.18
set clock_tree_slew 0.40

# A memory clock pin may lead its capture flops by up to 0.125 ns and lag them by up
# to 0.25 ns (specification, section Clock distribution). The tree aims at no lead,
# since the routed wires moved memory clocks by up to 0.15 ns against the global
# route's estimate (run r76).
set clock_sram_lead 0.0
set clock_sram_lag 0.20
set clock_sram_rounds 4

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
# inside the bounds of 0.125 ns ahead and 0.25 ns after.
set clock_trim_memory_lead 0.06
set clock_trim_memory_lag 0.22
set clock_trim_memory_bound_lead 0.125
set clock_trim_memory_bound_lag 0.25
# Before any delay cell, a cell more than clock_trim_slow_least early takes a smaller
# size where its transitions allow. On the routed extraction the register pins are held
# to 0.20 ns at ss: sign-off's 150 ps at tt is 0.225 to 0.246 ns at ss at the leaves
# (1.50 to 1.64 times, leaf probe), so 0.20 ns keeps a tenth of it free.
set clock_trim_slow_least 0.06
set clock_trim_sink_slew 0.20

# Share of cycles in which each register gate's enable is high on the workload, for the
# tree's switched capacitance a cycle (generated, see the table's head)
set clock_duty_table [file join [file dirname [info script]] clock_duties.tsv]
