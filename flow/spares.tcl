# Spare cells on the routed base database (Isonzo-CS specification, section Spare cells)
#
# Every base cell is locked. The fill gives way, the spares are legalized into the free
# sites of their clusters, only their own nets and the base nets that they join are
# routed again, and the fill goes back. Gate inputs are tied low and high by turns; a spare flop has D
# tied low, its enable or reset tied inactive-high, its clock on a core_clk leaf that no
# clock gate drives, and its scan pins in a chain of the core domain.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $npc_cells -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan_only [expr {[info exists ::env(SPARE_PLAN_ONLY)] && $::env(SPARE_PLAN_ONLY)}]
set report [open $::env(STAGE_OUT).spares.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}

#----------------------------------------------------------------------------
# Free sites and routing congestion of the routed layout, in tiles
#----------------------------------------------------------------------------

set tile $spare_tile
# Runs of abutting fill cells in a row are the free gaps. A gap counts for gates from
# spare_gap_gate um wide, and each gap from spare_gap_flop um wide also takes one flop.
set fills {}
set fill_area 0.0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  lappend fills [list [$box yMin] [$box xMin] [$box xMax] [$box getDY]]
  set fill_area [expr {$fill_area + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
}
note [format "Spares: fill area of the routed base %.0f um2" $fill_area]
set free [dict create]
set flop_gaps [dict create]
proc add_gap {y x0 x1 height} {
  set width [expr {($x1 - $x0) / double($::dbu)}]
  if {$width < $::spare_gap_gate} return
  set key "[expr {int(($x0 + $x1) / 2.0 / $::dbu / $::tile)}],[expr {int($y / double($::dbu) / $::tile)}]"
  set area [expr {$width * $height / double($::dbu)}]
  dict set ::free $key [expr {([dict exists $::free $key] ? [dict get $::free $key] : 0.0) + $area}]
  if {$width >= $::spare_gap_flop} { dict incr ::flop_gaps $key [expr {int($width / $::spare_gap_flop)}] }
}
set gap ""
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x0 x1 height
  if {$gap ne "" && [lindex $gap 0] == $y && [lindex $gap 2] == $x0} {
    lset gap 2 $x1
    continue
  }
  if {$gap ne ""} { add_gap {*}$gap }
  set gap [list $y $x0 $x1 $height]
}
if {$gap ne ""} { add_gap {*}$gap }

# Overflow of each congested gcell in the global route of the base, spread over its tiles
set congestion [dict create]
set channel [open $::env(CONGESTION_REPORT)]
set gcells 0
set value ""
foreach line [split [read $channel] \n] {
  if {[regexp {congestion:([0-9]+)} $line -> value]} continue
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$value eq ""} { error "congestion report: a box without its figure" }
    set key "[expr {int(($x0 + $x1) / 2.0 / $tile)}],[expr {int(($y0 + $y1) / 2.0 / $tile)}]"
    dict incr congestion $key $value
    incr gcells
    set value ""
  }
}
close $channel
if {$gcells == 0} { error "congestion report $::env(CONGESTION_REPORT) holds no gcell" }
note "Spares: $gcells congested gcells read from the base's global route"

# Free area and overflow in a square window of tiles around a point
proc window {x y} {
  set reach [expr {int(ceil($::spare_window / $::tile))}]
  set cx [expr {int($x / $::tile)}]
  set cy [expr {int($y / $::tile)}]
  set area 0.0
  set overflow 0
  set gaps 0
  for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
    for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
      if {[dict exists $::free $i,$j]} { set area [expr {$area + [dict get $::free $i,$j]}] }
      if {[dict exists $::congestion $i,$j]} { incr overflow [dict get $::congestion $i,$j] }
    }
  }
  set reach [expr {int(ceil($::spare_flop_window / $::tile))}]
  for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
    for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
      if {[dict exists $::flop_gaps $i,$j]} { incr gaps [dict get $::flop_gaps $i,$j] }
    }
  }
  list $area $overflow $gaps
}

# A cluster's cells take free area from the tiles around its centre.
proc take_area {x y area flops} {
  set reach [expr {int(ceil($::spare_window / $::tile))}]
  set cx [expr {int($x / $::tile)}]
  set cy [expr {int($y / $::tile)}]
  for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
    for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
      if {$area > 0 && [dict exists $::free $i,$j]} {
        set taken [expr {min($area, [dict get $::free $i,$j])}]
        dict set ::free $i,$j [expr {[dict get $::free $i,$j] - $taken}]
        set area [expr {$area - $taken}]
      }
    }
  }
  set reach [expr {int(ceil($::spare_flop_window / $::tile))}]
  for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
    for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
      if {$flops > 0 && [dict exists $::flop_gaps $i,$j]} {
        set taken [expr {min($flops, [dict get $::flop_gaps $i,$j])}]
        dict set ::flop_gaps $i,$j [expr {[dict get $::flop_gaps $i,$j] - $taken}]
        set flops [expr {$flops - $taken}]
      }
    }
  }
}

#----------------------------------------------------------------------------
# Cluster sites
#----------------------------------------------------------------------------

set masters [dict create]
proc master_of {type} {
  if {![dict exists $::masters $type]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$type in the kit" }
    dict set ::masters $type $master
  }
  dict get $::masters $type
}
proc mix_area {mix} {
  set area 0.0
  foreach {type count} $mix {
    set master [master_of $type]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
  }
  set tie [master_of [regsub {^sky130_fd_sc_hd__} $::tie_cell ""]]
  expr {$area + [$tie getWidth] * [$tie getHeight] / double($::dbu) / $::dbu}
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
proc in_macro {x y margin} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return 1 }
  }
  return 0
}
proc usable {x y} {
  set margin $::spare_window
  expr {$x > $::core_x0 + $margin && $x < $::core_x1 - $margin && $y > $::core_y0 + $margin &&
        $y < $::core_y1 - $margin && ![in_macro $x $y [expr {$margin / 2.0}]]}
}

# The best point on a grid around a centre: the most free area with the least overflow,
# at least the spacing from every chosen site.
set sites {}
proc best_point {cx cy reach need flops} {
  set best ""
  set best_score -1e18
  set step $::spare_search_step
  for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $step}]} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $step}]} {
      if {abs($dx) + abs($dy) > $reach} continue
      set x [expr {$cx + $dx}]
      set y [expr {$cy + $dy}]
      if {![usable $x $y]} continue
      set near 0
      foreach site $::sites {
        if {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y) < $::spare_spacing} { set near 1; break }
      }
      if {$near} continue
      lassign [window $x $y] area overflow gaps
      if {$area < $::spare_free_ratio * $need || $gaps < $flops} continue
      set score [expr {$area - $::spare_overflow_weight * $overflow - $::spare_distance_weight * (abs($dx) + abs($dy))}]
      if {$score > $best_score} {
        set best_score $score
        set best [list $x $y $area $overflow]
      }
    }
  }
  return $best
}

proc mix_flops {mix} {
  set flops 0
  foreach {type count} $mix {
    if {[regexp {^s[a-z]*df} $type]} { incr flops $count }
  }
  return $flops
}

# Group beside the logic that the leaky change joins
foreach {group patterns count} $spare_groups {
  set group_mix [dict get $spare_mixes $group]
  set group_area [mix_area $group_mix]
  set group_flops [mix_flops $group_mix]
  # The anchor is the mean of the centres of the patterns' registers, each pattern alike.
  set pattern_xs {}
  set pattern_ys {}
  set registers 0
  foreach pattern $patterns {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} { error "no register matches $pattern, an anchor of spare group $group" }
    lappend pattern_xs [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend pattern_ys [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr registers [llength $xs]
  }
  set ax [expr {[tcl::mathop::+ {*}$pattern_xs] / [llength $pattern_xs]}]
  set ay [expr {[tcl::mathop::+ {*}$pattern_ys] / [llength $pattern_ys]}]
  note [format "Spares: group %s anchored at (%.1f, %.1f) on %d registers" $group $ax $ay $registers]
  for {set k 0} {$k < $count} {incr k} {
    set point [best_point $ax $ay $spare_group_reach $group_area $group_flops]
    if {$point eq ""} { error "no site for cluster $k of spare group $group within $spare_group_reach um" }
    lassign $point x y area overflow
    set name [format "g%s%d" [string index $group 0] $k]
    lappend sites [list $name $x $y $group_mix $group]
    take_area $x $y $group_area $group_flops
    note [format "Spares: cluster %s at (%.1f, %.1f), %.1f um from the anchor, %.0f um2 free, overflow %d" \
      $name $x $y [expr {abs($x - $ax) + abs($y - $ay)}] $area $overflow]
  }
}

# Clusters along the centre line of every channel at the channel pitch
proc macro_edge {wrapper side} {
  lassign [macro_box $wrapper] x0 y0 x1 y1
  dict get [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1] $side
}
set h1_y [expr {([macro_edge u_comb y1] + [macro_edge u_cap1 y0]) / 2.0}]
set h2_y [expr {([macro_edge u_cap1 y1] + [macro_edge u_cap0 y0]) / 2.0}]
set v1_x [expr {([macro_edge u_cap1 x1] + [macro_edge u_bins2 x0]) / 2.0}]
set v2_x [expr {([macro_edge u_bins2 x1] + [macro_edge u_bins3 x0]) / 2.0}]
set lines [list \
  H1 horizontal $h1_y $core_x0 $core_x1 \
  H2 horizontal $h2_y $core_x0 $core_x1 \
  V1 vertical $v1_x $core_y0 $core_y1 \
  V2 vertical $v2_x $core_y0 $core_y1]
set channel_mix [dict get $spare_mixes channel]
set channel_area [mix_area $channel_mix]
set channel_flops [mix_flops $channel_mix]
foreach {line direction position low high} $lines {
  set count [expr {int(($high - $low) / $spare_channel_pitch)}]
  set start [expr {$low + (($high - $low) - ($count - 1) * $spare_channel_pitch) / 2.0}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$start + $k * $spare_channel_pitch}]
    if {$direction eq "horizontal"} { set cx $along; set cy $position } else { set cx $position; set cy $along }
    # A channel crossing counts once, and the group's area has its own clusters.
    set taken 0
    foreach site $sites {
      set limit [expr {[lindex $site 4] eq "channel" ? $spare_crossing_clearance : $spare_group_clearance}]
      if {abs([lindex $site 1] - $cx) + abs([lindex $site 2] - $cy) < $limit} { set taken 1; break }
    }
    if {$taken} continue
    set point [best_point $cx $cy $spare_channel_search $channel_area $channel_flops]
    if {$point eq ""} {
      note [format "Spares: no site on %s near (%.1f, %.1f), skipped" $line $cx $cy]
      continue
    }
    lassign $point x y area overflow
    set name [format "c%s_%d" [string tolower $line] $k]
    lappend sites [list $name $x $y $channel_mix channel]
    take_area $x $y $channel_area $channel_flops
    note [format "Spares: cluster %s at (%.1f, %.1f), %.0f um2 free, overflow %d" $name $x $y $area $overflow]
  }
}

#----------------------------------------------------------------------------
# Cells, legalized into the free sites with every base cell locked
#----------------------------------------------------------------------------

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
note "Spares: [llength $locked] base cells locked"
if {!$plan_only} { global_route -start_incremental }

set spares {}
set by_type [dict create]
set cluster_cells [dict create]
foreach site $sites {
  lassign $site name x y mix kind
  set cells {}
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] "spare_${name}_tie"]
  lappend cells $tie
  foreach {type count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [master_of $type] "spare_${name}_${type}_$k"]
      if {$inst eq "NULL"} { error "cannot create spare_${name}_${type}_$k" }
      lappend cells $inst
      dict incr by_type $type
    }
  }
  dict incr by_type [regsub {^sky130_fd_sc_hd__} $tie_cell ""]
  foreach inst $cells {
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  dict set cluster_cells $name $cells
}
note "Spares: [llength $spares] cells created in [llength $sites] clusters"

# A site kept free on each side of every spare: the inputs of neighbouring spares on one
# tie net otherwise take mcon cuts closer than the cut spacing, which the router passes.
set_placement_padding -instances [lmap inst $spares { sta::db_inst_to_sta $inst }] -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# How far legalization took each cluster's cells from its centre
set worst_spread 0.0
foreach site $sites {
  lassign $site name x y
  set spread 0.0
  foreach inst [dict get $cluster_cells $name] {
    lassign [inst_centre $inst] ix iy
    set spread [expr {max($spread, abs($ix - $x) + abs($iy - $y))}]
  }
  set worst_spread [expr {max($worst_spread, $spread)}]
  note [format "Spares: cluster %s cells within %.1f um of its centre" $name $spread]
}
note [format "Spares: worst distance of a cell from its cluster's centre %.1f um" $worst_spread]

#----------------------------------------------------------------------------
# Connections
#----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Ungated core_clk leaves: nets that drive register clock pins, traced to the port
set leaves [dict create]
set leaf_checked [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set net [$clock getNet]
  if {[dict exists $leaf_checked [$net getName]]} continue
  dict set leaf_checked [$net getName] 1
  lassign [clock_source $net] source gated
  if {$source ne "core_clk" || $gated} continue
  # A leaf drives register clock pins alone; a net that also feeds clock gates or
  # buffers lies higher in the tree and is early.
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [regexp {dlclkp|__clk|__buf|__inv} [$master getName]] || [$master isBlock]} {
      set registers_only 0
      break
    }
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$registers_only} continue
  dict set leaves [$net getName] [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs] 0]
}
note "Spares: [dict size $leaves] ungated core_clk leaves of [dict size $leaf_checked] register clock nets"
if {[dict size $leaves] == 0} { error "no ungated core_clk leaf" }


# Worst transition at a leaf's register clock pins, on the placement's estimates
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {![string is double -strict $value]} { error "no transition at [[$iterm getInst] getName]" }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# The nearest leaf within reach that takes the flop without a transition at its clock
# pins worse than the worst leaf of the base, or more than spare_leaf_slew_rise times
# its own; the flop's clock pin stays on it.
# A cluster's later flops try its first flop's leaf first, so that the shift path
# between them stays on one clock branch.
proc attach_leaf {flop x y {preferred ""}} {
  set candidates {}
  dict for {name entry} $::leaves {
    lassign $entry net lx ly sinks added
    if {$added >= $::spare_leaf_added} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance <= $::spare_leaf_reach} {
      lappend candidates [list $name $distance [expr {$name eq $preferred ? 0 : 1}]]
    }
  }
  set clock [$flop findITerm CLK]
  foreach candidate [lsort -integer -index 2 [lsort -real -index 1 $candidates]] {
    lassign $candidate name distance
    set entry [dict get $::leaves $name]
    set net [lindex $entry 0]
    $clock connect $net
    estimate_parasitics -placement
    set slew [leaf_slew $net]
    set own_limit [expr {[dict get $::base_slew $name] * $::spare_leaf_slew_rise}]
    if {$slew > $::leaf_slew_limit || $slew > $own_limit} {
      note [format "Spares: %s refused by %s, clock transition %.3f ns over %.3f ns" [$flop getName] $name $slew \
        [expr {min($::leaf_slew_limit, $own_limit)}]]
      $clock disconnect
      continue
    }
    dict set ::leaves $name [lreplace $entry 4 4 [expr {[lindex $entry 4] + 1}]]
    return [list $net $distance]
  }
  return ""
}
# No leaf may end with a worse clock transition than the worst leaf of the base, on the
# placement's estimates at the slow corner.
estimate_parasitics -placement
set leaf_slew_limit 0.0
dict for {name entry} $leaves {
  set leaf_slew_limit [expr {max($leaf_slew_limit, [leaf_slew [lindex $entry 0]])}]
  dict set base_slew $name [leaf_slew [lindex $entry 0]]
}
note [format "Spares: worst clock transition of the base's ungated leaves %.3f ns, estimated" $leaf_slew_limit]
# A share of it stays free for the wires of a later change beside the leaf: the leaky
# revision's new nets took a spare leaf from 148.6 to 151.2 ps at tt (runs r63, r64).
set leaf_slew_limit [expr {$leaf_slew_limit * $spare_leaf_slew_share}]
note [format "Spares: a leaf takes spare flops up to %.3f ns, estimated" $leaf_slew_limit]

# Scan chains in shift order; spare flops go between two scan flops of a core chain.
set chains [scan_chain_order]
set chain_of [dict create]
dict for {chain flops} $chains {
  foreach flop $flops { dict set chain_of [$flop getName] $chain }
}
set chain_growth [dict create]
set used_links [dict create]
# The link flop takes its shift input from the cluster's last spare flop. On the spares'
# own leaf that hold path has no skew; a link on another leaf is taken only where the
# leaf has no free scan flop in reach, and is noted, since skew between leaves took
# the base's least hold margin at ff in release 1.2.
proc nearest_link {x y leaf} {
  set best [nearest_link_on $x $y $leaf 1]
  if {$best eq ""} {
    set best [nearest_link_on $x $y $leaf 0]
    if {$best ne ""} { note [format "Spares: no free scan flop on leaf %s, link on another leaf" [$leaf getName]] }
  }
  if {$best eq ""} { error "no scan link for spare flops near ($x, $y)" }
  dict set ::used_links [[lindex $best 0] getName] 1
  return $best
}
proc nearest_link_on {x y leaf same_leaf} {
  set best ""
  set best_distance 1e18
  dict for {chain flops} $::chains {
    if {$chain == $::scan_packet_chain} continue
    foreach flop [lrange $flops 1 end] {
      if {[dict exists $::used_links [$flop getName]]} continue
      if {$same_leaf && [[$flop findITerm CLK] getNet] ne $leaf} continue
      # A scan input from a chain buffer that drives it alone is a net of the scan path
      # only; one straight from the flop before is that flop's output, whose other loads
      # are then routed again, so it costs a penalty.
      set net [[$flop findITerm SCD] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[is_chain_buffer $source] && [llength [net_loads $net]] == 1} {
        set penalty 0.0
      } elseif {[$source findITerm SCD] ne "NULL"} {
        set penalty $::spare_shared_link_penalty
      } else {
        continue
      }
      # A link on the spares' own leaf keeps the shift paths on one clock branch.
      if {[[$flop findITerm CLK] getNet] ne $leaf} { set penalty [expr {$penalty + $::spare_other_leaf_penalty}] }
      lassign [inst_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y) + $penalty}]
      if {$distance < $best_distance && ($same_leaf == 0 || $distance <= $::spare_leaf_reach + $::spare_shared_link_penalty)} {
        set best_distance $distance
        set best $flop
      }
    }
  }
  if {$best eq ""} { return "" }
  list $best $best_distance
}

set leaf_of_spare [dict create]
set worst_leaf 0.0
set worst_link 0.0
foreach site $sites {
  lassign $site name x y
  set low [new_net "spare_${name}_lo"]
  set high [new_net "spare_${name}_hi"]
  set flops {}
  foreach inst [dict get $cluster_cells $name] {
    set master [[$inst getMaster] getName]
    if {$master eq $tie_cell} {
      join_pin $inst LO $low
      join_pin $inst HI $high
      continue
    }
    if {[string match *__diode_* $master]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      # A flop needs an ungated leaf within reach; without one the cluster has gates only.
      lassign [inst_centre $inst] fx fy
      set leaf [attach_leaf $inst $fx $fy [expr {[llength $flops] ? [[lindex $flops 0 1] getName] : ""}]]
      if {$leaf eq ""} {
        note [format "Spares: no ungated core_clk leaf within %.0f um takes %s, which is left out" $::spare_leaf_reach [$inst getName]]
        dict incr by_type [regsub {^sky130_fd_sc_hd__} $master ""] -1
        set spares [lsearch -all -inline -not -exact $spares $inst]
        odb::dbInst_destroy $inst
        continue
      }
      lappend flops [list $inst {*}$leaf]
      continue
    }
    # Inputs alternate between the low and the high tie, so that two pins of one cell
    # are never on one net: the router passes mcon cuts of one net closer than the cut
    # spacing, which the rules forbid.
    set tie $low
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        $iterm connect $tie
        set tie [expr {$tie eq $low ? $high : $low}]
      }
    }
  }
  if {[llength $flops] == 0} continue

  # Scan: the cluster's flops go between a scan flop of a core chain and the one before it.
  lassign [nearest_link $x $y [lindex $flops end 1]] after link_distance
  set worst_link [expr {max($worst_link, $link_distance)}]
  set chain [dict get $chain_of [$after getName]]
  set shift_net [[$after findITerm SCD] getNet]
  set enable_net [[$after findITerm SCE] getNet]
  if {$enable_net eq "NULL"} { error "[$after getName] has no scan enable" }
  touch $shift_net
  touch $enable_net
  set k 0
  foreach entry $flops {
    lassign $entry flop leaf leaf_distance
    set worst_leaf [expr {max($worst_leaf, $leaf_distance)}]
    note [format "Spares: flop %s on %s, %.1f um from the leaf's sinks" [$flop getName] [$leaf getName] $leaf_distance]
    dict set leaf_of_spare [$flop getName] [$leaf getName]
    touch $leaf
    join_pin $flop D $low
    if {[$flop findITerm DE] ne "NULL"} { join_pin $flop DE $high }
    if {[$flop findITerm RESET_B] ne "NULL"} { join_pin $flop RESET_B $high }
    join_pin $flop SCE $enable_net
    join_pin $flop SCD $shift_net
    set shift_net [new_net "spare_${name}_scan_$k"]
    join_pin $flop Q $shift_net
    incr k
  }
  [$after findITerm SCD] disconnect
  join_pin $after SCD $shift_net
  dict incr chain_growth $chain [llength $flops]
  note [format "Spares: cluster %s, %d flops into chain %d before %s (%.1f um)" $name [llength $flops] $chain \
    [$after getName] $link_distance]
}
note "Spares: [llength $spares] cells in [llength $sites] clusters"
dict for {type count} $by_type { note "Spares: type $type $count" }
note [format "Spares: farthest clock leaf %.1f um and farthest scan link %.1f um from a spare flop" $worst_leaf $worst_link]
dict for {name entry} $leaves {
  lassign $entry net lx ly sinks added
  if {$added > 0} {
    note [format "Spares: leaf %s, %d sinks, %d spare flops, transition %.3f to %.3f ns, estimated" $name $sinks $added \
      [dict get $base_slew $name] [leaf_slew $net]]
  }
}

# Every spare cell and its place, for the revision's report and the pictures
proc write_sites {file} {
  set channel [open $file w]
  set dbu [[ord::get_db_block] getDefUnits]
  set die [[ord::get_db_block] getDieArea]
  puts $channel [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "macro %s %.2f %.2f %.2f %.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    puts $channel [format "spare %s %s %.2f %.2f" [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] $x $y]
  }
  close $channel
}
write_sites $::env(STAGE_OUT).sites

# A planning run stops here and keeps its unrouted database for the mapping of the patch.
if {$plan_only} {
  close $report
  write_db $::env(STAGE_OUT).plan.odb
  exit
}

#----------------------------------------------------------------------------
# Routing of the spares' nets and the base nets that they join, then the fill
#----------------------------------------------------------------------------

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "Spares: [dict size $touched] base nets lose their wires to take spare pins"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUT).final.drc.rpt

# Chain file: the base's, with each chain that took spare flops longer
set channel [open $::env(BASE_CHAINS)]
set base_chains [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(STAGE_OUT).chains w]
foreach line $base_chains {
  if {![regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) (.*)$} $line -> chain clock length rest]} {
    error "cannot read '$line' in $::env(BASE_CHAINS)"
  }
  if {[dict exists $chain_growth $chain]} { incr length [dict get $chain_growth $chain] }
  puts $channel "chain $chain clock $clock length $length $rest"
  note "Spares: chain $chain length $length"
}
close $channel

# Each spare flop and the clock leaf it is on, for the check of its clock driver
set channel [open $::env(STAGE_OUT).leaves w]
dict for {flop leaf} $leaf_of_spare { puts $channel "$flop $leaf" }
close $channel

report_design_area
close $report
write_stage
