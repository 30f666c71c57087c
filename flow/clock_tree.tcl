# Clock trees: pkt_clk by the tree builder, core_clk as designed (specification, sections
# Clock distribution and Clock power and routed balance), then setup and hold repair at
# both corners. With CLOCK_PROBE set, the stage stops once the tree is built and balanced,
# reports its leaves and writes the database without repair.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings.tcl]
if {[info exists ::env(CLOCK_PROBE_SETTINGS)] && $::env(CLOCK_PROBE_SETTINGS) ne ""} { source $::env(CLOCK_PROBE_SETTINGS) }
source [file join [file dirname [info script]] clock_plan.tcl]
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

# Packet clock
set_placement_padding -masters $npc_cells -left 1 -right 1
clock_tree_synthesis -clk_nets pkt_clk -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# Core clock sinks: registers by region, register gates and memory gates
set plan [channel_plan]
set root [$block findNet core_clk]
set ::clock_cells {}
set ::clock_gate_copies {}
set ::clock_cell_count 0
set register_items [dict create]
set branch_items [dict create]
set register_gates {}
set memory_gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    set loads [load_items [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] == 1 && [[[[lindex $loads 0 0] getInst] getMaster] isBlock]} {
      place_at_macro_pin $inst [lindex $loads 0 0]
      lappend memory_gates $inst
      set xy [iterm_xy $iterm]
      dict lappend branch_items [point_region $plan {*}$xy] [list $iterm {*}$xy]
    } else {
      lappend register_gates $inst
    }
    continue
  }
  set xy [iterm_xy $iterm]
  dict lappend register_items [point_region $plan {*}$xy] [list $iterm {*}$xy]
}

# Leaves of the free registers, one region at a time
set ::free_leaves {}
dict for {region items} $register_items {
  set leaves [buffer_level [cluster_items $items $clock_leaf_sinks $clock_leaf_span] $clock_leaf_buffer ctree_leaf]
  lappend ::free_leaves {*}[lmap item $leaves { [lindex $item 0] getInst }]
  dict lappend branch_items $region {*}$leaves
}

# Branches and middle buffers of the free registers and the memory gates
set tap_items [dict create]
dict for {region items} $branch_items {
  set branches [buffer_level [cluster_items $items $clock_branch_leaves $clock_branch_span] $clock_branch_buffer ctree_branch]
  set mids [buffer_level [cluster_items $branches $clock_mid_branches $clock_mid_span] $clock_mid_buffer ctree_mid]
  dict lappend tap_items $region {*}$mids
  puts [format "Clock region %-8s %4d free leaves and memory gates, %3d branches, %2d middle buffers" $region \
    [llength $items] [llength $branches] [llength $mids]]
}

# Each gated group has its own leaves and branches in every region that holds its
# registers, and its gate stands at the head of them, in the middle buffer's place: one
# gate for each cluster of the group's branches in a region, and no other copies. So an
# idle group stops its branches and leaves, and every path keeps four cells below the
# trunk: tap, middle buffer or gate, branch, leaf.
set ::register_gate_cells {}
foreach gate $register_gates {
  set by_region [dict create]
  foreach item [load_items [[$gate findITerm GCLK] getNet]] {
    dict lappend by_region [point_region $plan {*}[lrange $item 1 2]] $item
  }
  set clusters {}
  set cluster_regions {}
  set counts {}
  dict for {region items} $by_region {
    set leaves [buffer_level [cluster_items $items $clock_leaf_sinks $clock_leaf_span] $clock_leaf_buffer ctree_leaf]
    set branches [buffer_level [cluster_items $leaves $clock_branch_leaves $clock_branch_span] $clock_branch_buffer ctree_branch]
    set region_clusters [cluster_items $branches $clock_gate_branches $clock_gate_span]
    foreach cluster $region_clusters {
      lappend clusters $cluster
      lappend cluster_regions $region
    }
    lappend counts "$region [llength $items] registers, [llength $leaves] leaves, [llength $branches] branches, [llength $region_clusters] gates"
  }
  set heads [gate_level $gate $clusters $clock_gate_cell]
  foreach item $heads region $cluster_regions {
    dict lappend tap_items $region $item
    lappend ::register_gate_cells [[lindex $item 0] getInst]
  }
  puts "Clock gate [$gate getName]: [join $counts {; }]"
}

# Taps of each region, over its middle buffers and gates
set taps [dict create]
dict for {region items} $tap_items {
  set region_taps [buffer_level [cluster_items $items $clock_tap_mids $clock_tap_span] $clock_tap_buffer ctree_tap_$region]
  dict set taps $region $region_taps
  puts [format "Clock region %-8s %3d middle buffers and gates, %d taps" $region [llength $items] [llength $region_taps]]
}

# Trunk from the pin along the channels' centre lines. Each junction has one buffer for
# every way out of it, and the last buffer of a way drives the taps of its region.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set h1_y [dict get $plan h1_y]
set v1_x [dict get $plan v1_x]
set v2_x [dict get $plan v2_x]
set trunk_nodes [list \
  root $pin_x [expr {$core_y0 + 6.0}] "" \
  west $pin_x $h1_y root \
  east $pin_x $h1_y root \
  h1_west $v1_x $h1_y west \
  v1_south $v1_x $h1_y west \
  v1_north $v1_x $h1_y west \
  h2_west $v1_x $h1_y west \
  h1_east $v2_x $h1_y east \
  v2 $v2_x $h1_y east \
  h2_east $v2_x $h1_y east]
set trunk_nets [dict create]
foreach {node x y parent} $trunk_nodes {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] ctree_trunk_$node]
  place_cell $inst $x $y
  set net [clock_net ctree_trunk_$node]
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect [expr {$parent eq "" ? $root : [dict get $trunk_nets $parent]}]
  lappend ::clock_cells $inst
  dict set trunk_nets $node $net
}
dict for {region items} $taps {
  foreach item $items {
    set node $region
    if {$region eq "pocket"} { set node root }
    if {$region eq "v1"} { set node [expr {[lindex $item 2] < $h1_y ? "v1_south" : "v1_north"}] }
    move_items [list $item] [dict get $trunk_nets $node]
  }
}

# Cells on macros move off them, top down, so that each is judged from its driver's new place.
set moved 0
set stack [list [$block findInst ctree_trunk_root]]
while {[llength $stack]} {
  set inst [lindex $stack 0]
  set stack [lrange $stack 1 end]
  incr moved [clear_of_macros $inst]
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal] && [clock_level [$iterm getInst]] ne ""} { lappend stack [$iterm getInst] }
  }
}
puts "Clock cells moved off macros: $moved"

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_mode_constraints
set_mode func
clock_parasitics
set ::taps $taps
set ::tap_registers [dict create]
register_taps
proc report_regions {title} {
  dict for {region values} [tap_arrivals $::taps] {
    puts [format "%s: %-8s taps %.3f ns, %5d registers %.3f to %.3f ns, mean %.3f ns" $title $region \
      [lindex $values 0] [lindex $values 4] {*}[lrange $values 1 3]]
  }
}
report_regions "Clock regions, built"

proc level_cells {level} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch $level {
      tap { if {![string match ctree_tap_* $name]} continue }
      mid { if {![string match ctree_mid_* $name] && $inst ni $::register_gate_cells} continue }
      L2 { if {![string match ctree_branch_* $name] && $inst ni $::memory_gate_cells} continue }
      leaf { if {![string match ctree_leaf_* $name]} continue }
    }
    lappend cells $inst
  }
  return $cells
}
# Leaves sized by their load: the small size where every register below keeps its limit
set ::memory_gate_cells $memory_gates
size_leaves_by_load [level_cells leaf]
clock_parasitics

# Pads: each leg of the trunk is padded until its sinks' mean arrival is within one pad
# of the latest leg's
set ::sinks_below [dict create]
set legs [lmap {node x y parent} $trunk_nodes { expr {$node in {west east} ? [continue] : $node} }]
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set means [dict create]
  foreach node $legs {
    set ::sinks_below [dict create]
    dict set means $node [mean_arrival [leg_sinks $node]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {node mean} $means {
    if {$latest - $mean > $clock_pad_step} { pad_leg $node; incr padded }
  }
  if {$padded == 0} break
  clock_parasitics
}
dict for {node mean} $means { puts [format "Clock leg %-8s mean sink arrival %.3f ns" $node $mean] }

# Sizes, top down, towards a target just before the latest sinks. Leaves that stay early
# at their smallest size get a delay buffer in front, and are sized again.
set ::sinks_below [dict create]
set ::all_sinks [sinks_below [$block findInst ctree_trunk_root]]
set target [expr {[percentile $::all_sinks $clock_target_share] - $clock_target_margin}]
proc size_rounds {level target} {
  set cells [level_cells $level]
  for {set round 0} {$round < $::clock_size_rounds} {incr round} {
    lassign [size_level $cells $target $::clock_size_tolerance] changed undone
    lassign [spread $::all_sinks] earliest latest mean
    puts [format "Clock sizes %-4s round %d: %d cells resized, %d taken back; sinks %.3f to %.3f ns, mean %.3f" $level $round $changed $undone $earliest $latest $mean]
    if {$changed == $undone} break
  }
}
for {set pass 0} {$pass < $clock_size_passes} {incr pass} {
  foreach level {mid L2} { size_rounds $level $target }
}
for {set round 0} {$round < $clock_delay_rounds} {incr round} {
  set delayed 0
  foreach inst [concat [level_cells leaf] $memory_gates] {
    set short [expr {$target - [mean_arrival [sinks_below $inst]]}]
    if {$short < $clock_delay_margin} continue
    for {set count 0} {$count < min($clock_delay_most, int($short / $clock_delay_step))} {incr count} { pad_before $inst }
    incr delayed
  }
  clock_parasitics
  puts "Clock delay buffers: $delayed leaves in round $round"
  if {$delayed == 0} break
  foreach level {mid L2} { size_rounds $level $target }
}

# Memory clocks against their capture flops
balance_memory_clocks $memory_gates $clock_sram_rounds
hold_leaf_limit [level_cells leaf]

clock_parasitics
lassign [spread $::all_sinks] earliest latest mean
puts [format "Clock sinks: %d, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $::all_sinks] $earliest $latest $mean [expr {$latest - $earliest}]]
report_regions "Clock regions, balanced"
report_leaves "Clock leaves, balanced"
report_levels "Clock levels, balanced"
if {[info exists ::env(CLOCK_PROBE)] && $::env(CLOCK_PROBE) ne ""} {
  puts "Clock probe: tree built and balanced, written without repair"
  write_stage
  exit
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
read_mode_constraints
set_mode func
clock_parasitics

# The trunk's legs up the pocket, V1 and V2 ride met4 at twice its width and spacing;
# its legs along H1 and H2 keep met3's own, since the tightest cuts lack met3 tracks.
create_ndr -name clock_trunk -width {met4 *2} -spacing {met4 *2}
foreach inst $::clock_cells {
  if {[string match ctree_trunk_* [$inst getName]]} { assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName] }
}

# The tree's cells and nets are kept as built from here on.
# Leaf nets stay open, so that the spare stage can hang spare flops on them.
foreach inst $::clock_cells {
  $inst setDoNotTouch 1
  if {![string match ctree_leaf_* [$inst getName]]} { [[$inst findITerm X] getNet] setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm GCLK] getNet] setDoNotTouch 1
  }
}
[$block findNet core_clk] setDoNotTouch 1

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
lassign [spread $::all_sinks] earliest latest mean
puts [format "Clock sinks, repaired: %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $earliest $latest $mean [expr {$latest - $earliest}]]
report_clock_latency
report_clock_skew
report_corners "Tree repaired"
report_design_area

write_stage
