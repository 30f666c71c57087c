# Routed trim of the core_clk tree (specification, section Clock power and routed balance).
# On the routed database's extraction at ss with the clock tree check's derate, a tree cell
# whose latest leaf stands before the target by more than the smallest delay cell gets
# delay cells in front of it, top down from the middle level to the leaves, and a memory
# gate that leads its capture flops gets them too. Only clock cells are added and only
# clock nets change; their wires are taken out and routed again, and the arrivals are
# extracted once more. This stage runs before the routed ECO's timing repair.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings.tcl]
source [file join [file dirname [info script]] clock_trim_settings.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $npc_cells -left 1 -right 1
set block [ord::get_db_block]

# Register clock pins below each leaf, and the leaves and memory gates below each cell
proc trim_tree {} {
  set ::trim_children [dict create]
  set ::trim_registers [dict create]
  set ::trim_levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set level [clock_level $inst]
    if {$level eq ""} continue
    dict set ::trim_levels [$inst getName] $level
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    set children {}
    set registers {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[clock_level $load] ne ""} {
        lappend children $load
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta::db_to_sta_pin $iterm]
      }
    }
    dict set ::trim_children [$inst getName] $children
    dict set ::trim_registers [$inst getName] $registers
  }
}

proc trim_mean {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean register arrival of every leaf and the memory clock pin of every memory gate, and
# the latest of them below every cell. A memory counts like a leaf here, so that no cell
# above it is made later than the target; its own lead is trimmed on its capture flops.
proc trim_leaf_means {} {
  set ::trim_leaf_mean [dict create]
  dict for {name level} $::trim_levels {
    if {$level eq "memory gate"} {
      set inst [[ord::get_db_block] findInst $name]
      set pin [lindex [load_items [[$inst findITerm GCLK] getNet]] 0 0]
      dict set ::trim_leaf_mean $name [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
      continue
    }
    if {$level ne "leaf"} continue
    set pins [dict get $::trim_registers $name]
    if {[llength $pins]} { dict set ::trim_leaf_mean $name [trim_mean $pins] }
  }
  set ::trim_latest [dict create]
}
proc trim_latest_below {name} {
  if {[dict exists $::trim_latest $name]} { return [dict get $::trim_latest $name] }
  set latest ""
  if {[dict exists $::trim_leaf_mean $name]} { set latest [dict get $::trim_leaf_mean $name] }
  foreach child [dict get $::trim_children $name] {
    set value [trim_latest_below [$child getName]]
    if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
  }
  dict set ::trim_latest $name $latest
  return $latest
}

proc register_spread {title} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match */clk? [get_full_name $pin]]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%s: %d registers %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $title [llength $values] \
    $earliest $latest $mean [expr {$latest - $earliest}]]
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($::clock_trim_share * [llength $values]))}]]
}

# The chain of delay cells for what a cell lacks: the shortest chain that brings it within
# clock_trim_least of the target without passing the target by more than the tolerance,
# so that the mean arrival and the cells' power stay as low as the window allows; where
# no chain lands in the window, the one nearest to the lack.
proc trim_chain {lack {tolerance ""} {window ""}} {
  if {$tolerance eq ""} { set tolerance $::clock_trim_tolerance }
  if {$window eq ""} { set window $::clock_trim_least }
  set chains {{}}
  set all {}
  for {set length 0} {$length < $::clock_trim_most} {incr length} {
    set longer {}
    foreach chain $chains {
      foreach cell [dict keys $::clock_trim_delays] {
        set next [lsort [concat $chain [list $cell]]]
        if {$next ni $longer} { lappend longer $next }
      }
    }
    set chains $longer
    lappend all {*}$chains
  }
  set best {}
  set best_delay 0.0
  foreach chain $all {
    set delay [tcl::mathop::+ {*}[lmap cell $chain { dict get $::clock_trim_delays $cell }]]
    if {$delay < $lack - $window || $delay > $lack + $tolerance} continue
    if {[llength $best] == 0 || $delay < $best_delay - 1e-6 || (abs($delay - $best_delay) < 1e-6 && [llength $chain] < [llength $best])} {
      set best $chain
      set best_delay $delay
    }
  }
  if {[llength $best]} { return [list $best $best_delay] }
  foreach chain $all {
    set delay [tcl::mathop::+ {*}[lmap cell $chain { dict get $::clock_trim_delays $cell }]]
    if {$delay > $lack + $tolerance} continue
    if {abs($lack - $delay) < abs($lack - $best_delay) - 1e-6} {
      set best $chain
      set best_delay $delay
    }
  }
  list $best $best_delay
}

# Share of cycles in which the clock at each tree cell's input runs: a cell below a
# register gate runs on the gate's duty, every other cell, a gate's own input among them,
# every cycle
proc trim_duties {} {
  set duties [read_duties]
  set result [dict create]
  set below [gated_cells]
  dict for {name level} $::trim_levels {
    set share 1.0
    if {$level ne "gate" && [dict exists $below $name]} { set share [gate_duty $duties [dict get $below $name]] }
    dict set result $name $share
  }
  return $result
}

# The cheapest plan below a cell: its cost in delay cells weighted by their duties, and
# the edits {cell chain delay}. A leaf short of the window must be padded itself.
proc trim_plan {name above target} {
  set level [dict get $::trim_levels $name]
  set children [lmap child [dict get $::trim_children $name] { $child getName }]
  set latest [trim_latest_below $name]
  if {$latest eq ""} { return [list 0.0 {}] }
  set lack [expr {$target - $latest - $above}]
  set best ""
  if {[llength $children]} {
    set cost 0.0
    set edits {}
    foreach child $children {
      lassign [trim_plan $child $above $target] child_cost child_edits
      set cost [expr {$cost + $child_cost}]
      lappend edits {*}$child_edits
    }
    set best [list $cost $edits]
  } elseif {$lack >= $::clock_trim_least && $level eq "leaf"} {
    set best [list 1e9 {}]
  } else {
    set best [list 0.0 {}]
  }
  if {$level in {tap middle gate branch leaf} && $lack >= $::clock_trim_least} {
    lassign [trim_chain $lack] chain delay
    if {[llength $chain]} {
      set cost [expr {[dict get $::trim_duty $name] * [llength $chain]}]
      set edits [list [list $name $chain $delay]]
      foreach child $children {
        lassign [trim_plan $child [expr {$above + $delay}] $target] child_cost child_edits
        set cost [expr {$cost + $child_cost}]
        lappend edits {*}$child_edits
      }
      if {$cost < [lindex $best 0] - 1e-9} { set best [list $cost $edits] }
    }
  }
  return $best
}

# Lead of each memory clock pin over its capture flops' mean, with the delays that the
# plan gives the tree cells (a dict of cell and delay above and at it)
proc memory_leads {total} {
  set block [ord::get_db_block]
  set result {}
  dict for {name level} $::trim_levels {
    if {$level ne "memory gate"} continue
    set inst [$block findInst $name]
    set pin [lindex [load_items [[$inst findITerm GCLK] getNet]] 0 0]
    set macro [[$pin getInst] getName]
    set port [string index [[$pin getMTerm] getName] end]
    set ends {}
    foreach end [get_fanout -from [get_pins -quiet $macro/dout$port*] -endpoints_only] {
      set flop [regsub {/[^/]+$} [get_full_name $end] ""]
      set clock [get_pins -quiet $flop/CLK]
      if {[llength $clock] == 1} { lappend ends $clock }
    }
    if {[llength $ends] == 0} continue
    set capture 0.0
    foreach clock $ends {
      set leaf [[[[sta::sta_to_db_pin $clock] getNet] getFirstOutput] getInst]
      set shift [expr {[dict exists $total [$leaf getName]] ? [dict get $total [$leaf getName]] : 0.0}]
      set capture [expr {$capture + [get_property $clock arrival_max_rise] + $shift}]
    }
    set capture [expr {$capture / [llength $ends]}]
    set above [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    lappend result [list $name $macro $port [expr {$capture - [get_property [sta::db_to_sta_pin $pin] arrival_max_rise] - $above}]]
  }
  return $result
}

# Early cells are made later by sizes first, where the timer shows that a smaller size
# keeps the transitions: top down, a middle buffer, gate, branch or leaf whose latest leaf
# stands more than clock_trim_slow_least before the target takes the next size down,
# and is taken back if that passes the target or a transition limit (the register pins'
# clock_trim_sink_slew, the tree's clock_tree_slew). Returns the resized cells.
proc trim_slow_down {target} {
  set block [ord::get_db_block]
  set resized [dict create]
  foreach levels {{middle gate} branch leaf} {
    trim_leaf_means
    dict for {name level} $::trim_levels {
      if {$level ni $levels} continue
      set latest [trim_latest_below $name]
      if {$latest eq "" || $target - $latest < $::clock_trim_slow_least} continue
      set inst [$block findInst $name]
      set ladder [trim_ladder $inst]
      set master [[$inst getMaster] getName]
      set index [lsearch $ladder $master]
      if {$index <= 0} continue
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 1}]]]
      set ok [trim_limits_kept $inst $target]
      if {!$ok} { $inst swapMaster [[ord::get_db] findMaster $master] }
      $inst setDoNotTouch 1
      if {$ok} { dict set resized $name $inst }
    }
  }
  trim_leaf_means
  puts "Clock trim slow-down: [dict size $resized] cells one size down"
  return [dict values $resized]
}

# A resized cell keeps its limits: no leaf below it later than the target's tolerance,
# its loads within the tree's transition limit, and the register pins of the leaves that
# it drives, or of itself if a leaf, within theirs
proc trim_limits_kept {inst target} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]
    if {[clock_level $load] eq ""} {
      if {$slew > $::clock_trim_sink_slew} { return 0 }
    } else {
      if {$slew > $::clock_tree_slew} { return 0 }
      if {[clock_level $load] eq "leaf" && [sink_slew $load] > $::clock_trim_sink_slew} { return 0 }
    }
  }
  set latest [fresh_latest_below [$inst getName]]
  expr {$latest eq "" || $latest <= $target + $::clock_trim_speed_tolerance}
}

# The latest leaf mean or memory clock pin below a cell, read from the timer now
proc fresh_latest_below {name} {
  set latest ""
  set level [dict get $::trim_levels $name]
  if {$level eq "leaf"} {
    set pins [dict get $::trim_registers $name]
    if {[llength $pins]} { set latest [trim_mean $pins] }
  } elseif {$level eq "memory gate"} {
    set inst [[ord::get_db_block] findInst $name]
    set pin [lindex [load_items [[$inst findITerm GCLK] getNet]] 0 0]
    set latest [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
  }
  foreach child [dict get $::trim_children $name] {
    set value [fresh_latest_below [$child getName]]
    if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
  }
  return $latest
}

# Delay cells in front of a tree cell, beside its clock input; returns the nets to route
proc trim_before {inst chain} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set net [$input getNet]
  set nets [list $net]
  set pads {}
  set net_kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  lassign [iterm_xy $input] x y
  foreach cell $chain {
    set name ctree_trim_[incr ::trim_count]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    place_cell $pad $x $y
    set pad_net [clock_net $name]
    $input disconnect
    $input connect $pad_net
    [$pad findITerm X] connect $pad_net
    [$pad findITerm A] connect $net
    lappend pads $pad
    lappend nets $pad_net
    set input [$pad findITerm A]
  }
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  foreach pad $pads { $pad setDoNotTouch 1 }
  foreach pad_net [lrange $nets 1 end] { $pad_net setDoNotTouch 1 }
  return $nets
}

# A memory gate whose lead is too small for any chain within the lag bound (under about
# 0.13 ns, since the shortest cell adds 0.28 ns and the lag may reach 0.15 ns) can still
# be made later where a delay cell stands in front of it: that cell takes the slower
# delay cell whose extra delay brings the lead within clock_trim_memory_lead without
# passing the lag bound. Returns the swapped cell, or "".
proc trim_slower_delay {gate lead} {
  set cell [trim_driver $gate]
  if {$cell eq "" || [clock_level $cell] ni {delay trim}} { return "" }
  set master [[$cell getMaster] getName]
  if {![dict exists $::clock_trim_delays $master]} { return "" }
  set now [dict get $::clock_trim_delays $master]
  set best ""
  dict for {other delay} $::clock_trim_delays {
    set added [expr {$delay - $now}]
    if {$added >= $lead - $::clock_trim_memory_lead && $added <= $lead + $::clock_trim_memory_lag} {
      if {$best eq "" || $added < $best_added} {
        set best $other
        set best_added $added
      }
    }
  }
  if {$best eq ""} { return "" }
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $best]
  $cell setDoNotTouch 1
  puts [format "Clock trim: %s in front of %s takes %s, %.2f ns more" [$cell getName] [$gate getName] $best $best_added]
  return $cell
}

# Leaves later than the target by more than the tolerance are made earlier: on the path
# from the tap to each of them, the cell lowest on its size ladder, the upper one of
# equals, takes the next size. A larger cell loads the net above it, so a step is taken
# back, and the cell not tried again, if the latest leaf below the cell's driver comes
# later. In run r123 leaves stepped up to clkbuf_16 made their branches 0.025 and
# 0.044 ns later, and the latest registers of u_dmrs_search went from 3.844 to 3.880 ns.
# Returns the resized cells, whose nets are routed again.
proc trim_ladder {inst} {
  set level [clock_level $inst]
  switch $level {
    leaf { return $::clock_leaf_sizes }
    gate { return $::clock_gate_sizes }
    middle - branch { return $::clock_buffer_sizes }
  }
  return {}
}
proc trim_driver {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set driver [[$input getNet] getFirstOutput]
  expr {$driver eq "NULL" ? "" : [$driver getInst]}
}
proc trim_speed_up {target} {
  set block [ord::get_db_block]
  set resized [dict create]
  set refused [dict create]
  for {set round 0} {$round < $::clock_trim_speed_rounds} {incr round} {
    trim_leaf_means
    set stuck 0
    set chosen [dict create]
    dict for {name mean} $::trim_leaf_mean {
      if {[dict get $::trim_levels $name] ne "leaf" || $mean <= $target + $::clock_trim_speed_tolerance} continue
      set best ""
      set best_room 1e9
      set inst [$block findInst $name]
      while {$inst ne "" && [clock_level $inst] ni {tap trunk pad}} {
        set ladder [trim_ladder $inst]
        set index [lsearch $ladder [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $ladder] - 1 && $index <= $best_room && ![dict exists $refused [$inst getName]]} {
          set best $inst
          set best_room $index
        }
        set inst [trim_driver $inst]
      }
      if {$best ne ""} {
        dict set chosen [$best getName] $best
      } else {
        incr stuck
      }
    }
    set kept 0
    dict for {name inst} $chosen {
      set driver [trim_driver $inst]
      set judged [expr {$driver eq "" ? $name : [$driver getName]}]
      set before [fresh_latest_below $judged]
      set ladder [trim_ladder $inst]
      set master [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {[lsearch $ladder $master] + 1}]]]
      set after [fresh_latest_below $judged]
      if {$before ne "" && $after > $before + 0.001} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set refused $name 1
      } else {
        dict set resized $name $inst
        incr kept
      }
      $inst setDoNotTouch 1
    }
    puts "Clock trim speed-up step $round: [dict size $chosen] cells tried one size up, $kept kept"
    if {[dict size $chosen] == 0} break
  }
  trim_leaf_means
  puts "Clock trim speed-up: $stuck late leaves with no cell left to size"
  return [dict values $resized]
}

extract_corners $::env(STAGE_OUT).before
set_mode func
set ::trim_count 0
set ::trim_cells [dict create]
set ::trim_resized [dict create]
set rerouted [dict create]
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  trim_tree
  trim_leaf_means
  set reached [register_spread "Clock trim round $round, routed"]
  if {$round == 1} {
    set target [expr {min($reached, $clock_trim_latest)}]
    puts [format "Clock trim: target %.3f ns, the lower of the arrival that %.1f%% of the registers reach (%.3f ns) and %.3f ns" \
      $target [expr {100 * $clock_trim_share}] $reached $clock_trim_latest]
  }

  # Late leaves first, by sizes on the paths to them
  global_route -start_incremental
  set resized_cells [trim_speed_up $target]
  lappend resized_cells {*}[trim_slow_down $target]

  # Delay cells where they cost least: each cell short of the window is padded itself or
  # leaves it to the cells below, whichever draws less on the gate duties
  set ::trim_duty [trim_duties]
  set edits {}
  set delays [dict create]
  dict for {name level} $::trim_levels {
    if {$level ne "tap"} continue
    lassign [trim_plan $name 0.0 $target] cost tap_edits
    lappend edits {*}$tap_edits
  }
  foreach edit $edits {
    lassign $edit name chain delay
    dict set delays $name $delay
  }
  set total [dict create]
  set order {}
  dict for {name level} $::trim_levels {
    if {$level eq "tap"} { lappend order [list $name 0.0] }
  }
  while {[llength $order]} {
    lassign [lindex $order 0] name above
    set order [lrange $order 1 end]
    set here [expr {$above + ([dict exists $delays $name] ? [dict get $delays $name] : 0.0)}]
    dict set total $name $here
    foreach child [dict get $::trim_children $name] { lappend order [list [$child getName] $here] }
  }
  set given $total

  # Memory gates against their capture flops, with what their leaves were given
  foreach entry [memory_leads $total] {
    lassign $entry name macro port lead
    if {$lead > $clock_trim_memory_lead} {
      lassign [trim_chain $lead $clock_trim_memory_lag $clock_trim_memory_lead] chain added
      if {[llength $chain]} {
        lappend edits [list $name $chain $added]
      } else {
        set slower [trim_slower_delay [$block findInst $name] $lead]
        if {$slower ne ""} { lappend resized_cells $slower }
      }
    }
    puts [format "Clock trim round %d: memory %s/clk%s leads its capture flops by %+.3f ns" $round $macro $port $lead]
  }
  if {[llength $edits] == 0 && [llength $resized_cells] == 0} {
    puts "Clock trim round $round: no cell short of the target and none late"
    global_route -end_incremental
    break
  }

  # Edits, then the touched clock nets routed again
  set by_level [dict create]
  foreach edit $edits {
    lassign $edit name chain delay
    set inst [$block findInst $name]
    dict incr by_level [dict get $::trim_levels $name]
    foreach cell $chain { dict incr ::trim_cells $cell }
    foreach net [trim_before $inst $chain] {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  foreach inst $resized_cells {
    dict incr ::trim_resized [clock_level $inst]
    foreach term {A CLK X GCLK} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "Clock trim round $round: [llength $edits] cells padded ([join [lmap {level count} $by_level { list $level $count }] {, }]), [llength $resized_cells] cells one or more sizes up"
  # Only the new and resized cells may move
  set movable [dict create]
  foreach inst $resized_cells { dict set movable [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {[string match ctree_trim_* [$inst getName]]} { dict set movable [$inst getName] 1 }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $::env(STAGE_OUT).round$round.drc.rpt -verbose 1
  extract_corners $::env(STAGE_OUT).round$round
  set_mode func
}

trim_tree
trim_leaf_means
register_spread "Clock trim, final"
set out_of_bounds {}
foreach entry [memory_leads [dict create]] {
  lassign $entry name macro port lead
  puts [format "Clock trim, final: memory %s/clk%s leads its capture flops by %+.3f ns" $macro $port $lead]
  if {$lead > $clock_trim_memory_bound_lead || -$lead > $clock_trim_memory_bound_lag} { lappend out_of_bounds $macro/clk$port }
}
if {[llength $out_of_bounds]} { error "memory clocks out of their bounds after the trim: $out_of_bounds" }
puts "Clock trim: $::trim_count delay cells added ([join [lmap {cell count} $::trim_cells { list $cell $count }] {, }]), [tcl::mathop::+ 0 {*}[dict values $::trim_resized]] cells resized ([join [lmap {level count} $::trim_resized { list $level $count }] {, }]), [dict size $rerouted] clock nets routed again"
report_leaves "Clock trim, final leaves"
report_corners "Clock trim"
write_stage
