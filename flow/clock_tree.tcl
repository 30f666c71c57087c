# Clock trees of core_clk and pkt_clk, then setup and hold repair at both corners
source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $::env(STAGE_IN)
read_mode_constraints
define_scenes
read_layer_rc
set_dont_use $dont_use

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

# Port buffers are kept from here on. Repair took out the buffer of scan_in[7], whose
# net case analysis holds constant in func, and sign-off wants one at every port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}

# The scan port buffers lose the brackets in their names. An instance named like a bus
# bit (scan_in_buffer[0]) is read from a SPEF as a net of that name, so sign-off's power
# run stopped on it, and the nets on those buffers came out with no parasitics.
foreach inst [$block getInsts] {
  if {[regexp {^(scan_(in|out)_buffer)\[([0-9]+)\]$} [$inst getName] -> stem kind bit]} {
    $inst rename ${stem}_$bit
  }
}

# Trees
set_placement_padding -masters $npc_cells -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode_constraints
set_mode func
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_corners "Tree built"

# Repair at both corners
repair_design_every_net
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners "Tree repaired"
report_design_area

write_stage
