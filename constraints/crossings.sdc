# Crossings between core_clk and pkt_clk

# Into the first stage of every two-flop synchronizer: the Gray pointers of the
# packet FIFOs and the clear handshake of link_reset, both of which change one
# bit at a time. The bound keeps the bits of one word within a period of the
# faster clock of each other, so the far side never sees a mixed word.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {*stage1_q*/D}]
# The synchronizer resolves the crossing, so there is no hold relation to keep.
set_false_path -hold -to [get_pins {*stage1_q*/D}]

# FIFO storage is written on one clock and read on the other only once the
# synchronized write pointer shows the word written, two or more read clocks
# later. The read paths are bounded like the pointers. The bound names the read
# clock, so that the storage flops' own scan paths stay timed as usual.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {*u_command_fifo.storage*}] -to [get_clocks core_clk]
# A command word stands still from its write until the core side takes it.
set_false_path -hold -from [get_cells {*u_command_fifo.storage*}] -to [get_clocks core_clk]
# Report words cross the other way, from core_clk to pkt_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {*u_report_fifo.storage*}] -to [get_clocks pkt_clk]
# A report word stands still from its write until the packet side takes it.
set_false_path -hold -from [get_cells {*u_report_fifo.storage*}] -to [get_clocks pkt_clk]
