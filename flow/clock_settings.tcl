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

# Share of cycles in which each register gate's enable is high on the workload, for the
# tree's switched capacitance a cycle (generated, see the table's head)
set clock_duty_table [file join [file dirname [info script]] clock_duties.tsv]
