# Leaf probe: release 1.4's leaves, every leaf a clkbuf_16 on at most 20 registers within
# 100 um, in release 1.5's tree (make clock-probe PROBE_SETTINGS=this file)
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_16}
