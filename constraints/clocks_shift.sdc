# Scan shift clocks, 25 MHz on both clock ports
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pkt_clk -period 40.0 [get_ports pkt_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
