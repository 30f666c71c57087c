# Leaf probe: every leaf a clkbuf_8 on at most 12 registers within 70 um, in release 1.5's
# tree (make clock-probe PROBE_SETTINGS=this file)
set clock_leaf_sinks 12
set clock_leaf_span 70.0
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_8}
