# Procedures of the core_clk distribution: channel regions, clusters and tree levels

# Columns, rows and core of the macro grid in um, from the macro boxes
proc channel_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set plan [dict create]
  dict set plan core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
  foreach wrapper {u_comb u_fft u_bins4 u_cap1 u_bins2 u_bins3 u_cap0 u_bins0 u_bins1} {
    dict set plan $wrapper [macro_box $wrapper]
  }
  foreach {name wrapper} {col0 u_cap1 col1 u_bins2 col2 u_bins3} {
    lassign [dict get $plan $wrapper] x0 y0 x1 y1
    dict set plan $name [list $x0 $x1]
  }
  foreach {name wrapper} {row0 u_comb row1 u_cap1 row2 u_cap0} {
    lassign [dict get $plan $wrapper] x0 y0 x1 y1
    dict set plan $name [list $y0 $y1]
  }
  lassign [dict get $plan col0] a0 a1
  lassign [dict get $plan col1] b0 b1
  lassign [dict get $plan col2] c0 c1
  lassign [dict get $plan row0] r00 r01
  lassign [dict get $plan row1] r10 r11
  lassign [dict get $plan row2] r20 r21
  dict set plan h1_y [expr {($r01 + $r10) / 2.0}]
  dict set plan h2_y [expr {($r11 + $r20) / 2.0}]
  dict set plan v1_x [expr {($a1 + $b0) / 2.0}]
  dict set plan v2_x [expr {($b1 + $c0) / 2.0}]
  dict set plan split_x [expr {($b0 + $b1) / 2.0}]
  return $plan
}

# Region of a point. Registers in the edge strips and under u_fft belong to the channel
# whose mouth is nearest along the strip.
proc point_region {plan x y} {
  lassign [dict get $plan core] cx0 cy0 cx1 cy1
  lassign [dict get $plan col0] a0 a1
  lassign [dict get $plan col1] b0 b1
  lassign [dict get $plan col2] c0 c1
  lassign [dict get $plan row0] r00 r01
  lassign [dict get $plan row1] r10 r11
  lassign [dict get $plan row2] r20 r21
  set fft_x1 [lindex [dict get $plan u_fft] 2]
  set split [dict get $plan split_x]
  if {$y >= $r01 && $y <= $r10} { return [expr {$x < $split ? "h1_west" : "h1_east"}] }
  if {$y >= $r11 && $y <= $r20} { return [expr {$x < $split ? "h2_west" : "h2_east"}] }
  if {$x >= $a1 && $x <= $b0 && $y >= $r00 && $y <= $r21} { return v1 }
  if {$x >= $fft_x1 && $x <= $c0 && $y < $r01} { return pocket }
  if {$x >= $b1 && $x <= $c0 && $y >= $r00 && $y <= $r21} { return v2 }

  set h1_y [dict get $plan h1_y]
  set h2_y [dict get $plan h2_y]
  set v1_x [dict get $plan v1_x]
  set v2_x [dict get $plan v2_x]
  set pocket_x [expr {($fft_x1 + $c0) / 2.0}]
  set mouths [list h1_west $cx0 $h1_y h2_west $cx0 $h2_y h1_east $cx1 $h1_y h2_east $cx1 $h2_y \
    v1 $v1_x $cy0 v1 $v1_x $cy1 v2 $v2_x $cy1 pocket $pocket_x $cy0]
  set best ""
  set best_distance 1e9
  foreach {region mouth_x mouth_y} $mouths {
    set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
    if {$distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# Place of a pin in um: a macro's pin shape, a cell's centre
proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
  }
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {iterm x y}: the input pin that a level drives, and where it stands.
proc items_box {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc items_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# Clusters of at most max_count items, none wider or taller than max_span um. Each cut is
# across the longer side, where a whole number of full clusters lies on one side. The
# cuts of scattered items leave small clusters side by side, so the two whose joint box
# is smallest are then joined while any pair keeps both limits.
proc cluster_items {items max_count max_span} {
  merge_clusters [cut_items $items $max_count $max_span] $max_count $max_span
}
proc cut_items {items max_count max_span} {
  set count [llength $items]
  if {$count == 0} { return {} }
  lassign [items_box $items] x0 y0 x1 y1
  if {$count <= $max_count && max($x1 - $x0, $y1 - $y0) <= $max_span} { return [list $items] }
  if {$count == 1} { return [list $items] }
  set parts [expr {max(2, int(ceil($count / double($max_count))))}]
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set left [expr {int(round($count * floor($parts / 2.0) / $parts))}]
  set left [expr {min(max($left, 1), $count - 1)}]
  concat [cut_items [lrange $sorted 0 [expr {$left - 1}]] $max_count $max_span] \
    [cut_items [lrange $sorted $left end] $max_count $max_span]
}
proc merge_clusters {clusters max_count max_span} {
  set boxes [lmap cluster $clusters { items_box $cluster }]
  while {1} {
    set best ""
    set best_span 1e12
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      set size [llength [lindex $clusters $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {$size + [llength [lindex $clusters $j]] > $max_count} continue
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set span [expr {max(max($ax1, $bx1) - min($ax0, $bx0), max($ay1, $by1) - min($ay0, $by0))}]
        if {$span <= $max_span && $span < $best_span} {
          set best [list $i $j]
          set best_span $span
        }
      }
    }
    if {$best eq ""} { return $clusters }
    lassign $best i j
    set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
    set clusters [lreplace [lreplace $clusters $j $j] $i $i $joined]
    set boxes [lreplace [lreplace $boxes $j $j] $i $i [items_box $joined]]
  }
}

# A clock net is named after the cell that drives it, with a suffix: a net and an instance
# of one name break the netlist readers of sign-off (run r78).
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  $inst setLocation [expr {int(($x - [um [$master getWidth]] / 2.0) * $dbu)}] [expr {int(($y - [um [$master getHeight]] / 2.0) * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc move_items {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# One buffer for each cluster, at its centre, driving the cluster's pins. Returns the
# buffers' inputs as the items of the level above.
proc buffer_level {clusters master prefix} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set above {}
  foreach cluster $clusters {
    set name ${prefix}_[incr ::clock_cell_count]
    lassign [items_centre $cluster] x y
    set inst [odb::dbInst_create $block $cell $name]
    place_cell $inst $x $y
    set net [clock_net $name]
    move_items $cluster $net
    [$inst findITerm X] connect $net
    lappend ::clock_cells $inst
    lappend above [list [$inst findITerm A] $x $y]
  }
  return $above
}

# Gate clones: the gate keeps the first cluster of its leaves, and a copy on the same
# enable and test enable takes each other cluster. Returns the gates' clock inputs.
proc gate_level {gate clusters master} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set old_net [[$gate findITerm GCLK] getNet]
  set above {}
  set index 0
  foreach cluster $clusters {
    lassign [items_centre $cluster] x y
    if {$index == 0} {
      set inst $gate
      $inst swapMaster $cell
      [$inst findITerm GCLK] disconnect
    } else {
      set inst [odb::dbInst_create $block $cell "[$gate getName]_$index"]
      [$inst findITerm GATE] connect $enable
      [$inst findITerm SCE] connect $test_enable
      lappend ::clock_gate_copies $inst
    }
    place_cell $inst $x $y
    set net [clock_net ctree_gated_[incr ::clock_cell_count]]
    move_items $cluster $net
    [$inst findITerm GCLK] connect $net
    lappend above [list [$inst findITerm CLK] $x $y]
    incr index
  }
  if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
  return $above
}

# Loads of a net as items, the driver left out
proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend items [list $iterm {*}[iterm_xy $iterm]]
  }
  return $items
}

# Tap of every core_clk register: the clock path is walked up to a ctree_tap_ cell.
proc register_taps {} {
  set driver_of [dict create]
  set tap_of [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */clk? $name]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tap ""
    set seen {}
    while {$tap eq ""} {
      if {[dict exists $tap_of [$net getName]]} { set tap [dict get $tap_of [$net getName]]; break }
      lappend seen [$net getName]
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} { set tap none; break }
      if {[regexp {^ctree_tap_(\w+)_[0-9]+$} [$driver getName] -> region]} { set tap $region; break }
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      set net [$input getNet]
    }
    foreach seen_net $seen { dict set tap_of $seen_net $tap }
    dict lappend ::tap_registers $tap $pin
  }
}

# Earliest, latest and mean register arrival of each tap, and of its input, in ns
proc tap_arrivals {taps} {
  set result [dict create]
  dict for {region items} $taps {
    set values [lmap pin [dict get $::tap_registers $region] { get_property $pin arrival_max_rise }]
    set inputs [lmap item $items { get_property [sta::db_to_sta_pin [lindex $item 0]] arrival_max_rise }]
    set input [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}]
    dict set result $region [list $input [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $result
}

# A clock cell whose place lies on a macro or its halo stands just outside it instead, on
# the side with the shortest wires to its loads and its driver. Left to the legalizer it
# takes the nearest free site, which can be on the macro's far side: run r123's west tap
# of H1 went to the west strip beside u_comb, about 900 um from its trunk buffer and
# 360 um round the macro's corner from a gate in H1, and the registers below that gate
# were the latest of the tree. Returns 1 if the cell moved.
proc clear_of_macros {inst} {
  set block [ord::get_db_block]
  if {![info exists ::macro_keepouts]} {
    set ::macro_keepouts {}
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} continue
      set box [$macro getBBox]
      lappend ::macro_keepouts [list [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}] \
        [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]]
    }
  }
  set boxes $::macro_keepouts
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inside ""
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $macro; break }
  }
  if {$inside eq ""} { return 0 }

  # Points just outside each side, scored by the wire to the loads and the driver
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set ends [lmap item [load_items [$output getNet]] { lrange $item 1 2 }]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL"} { lappend ends [iterm_xy $driver] }
  lassign $inside x0 y0 x1 y1
  set core [$block getCoreArea]
  set step $::clock_gate_pin_offset
  set best ""
  set best_length 1e12
  foreach point [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
    lassign $point px py
    if {$px < [um [$core xMin]] || $px > [um [$core xMax]] || $py < [um [$core yMin]] || $py > [um [$core yMax]]} continue
    set blocked 0
    foreach macro $boxes {
      lassign $macro bx0 by0 bx1 by1
      if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} { set blocked 1; break }
    }
    if {$blocked} continue
    set length 0.0
    foreach end $ends {
      set length [expr {$length + abs($px - [lindex $end 0]) + abs($py - [lindex $end 1])}]
    }
    if {$length < $best_length} {
      set best $point
      set best_length $length
    }
  }
  if {$best eq ""} { return 0 }
  place_cell $inst {*}$best
  return 1
}

# A memory's clock gate stands just outside the macro at its clock pin.
proc place_at_macro_pin {gate pin} {
  lassign [iterm_xy $pin] x y
  set box [[$pin getInst] getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] x0 y0 x1 y1
  set step $::clock_gate_pin_offset
  set sides [list [expr {abs($x - $x0)}] [list [expr {$x0 - $step}] $y] [expr {abs($x - $x1)}] [list [expr {$x1 + $step}] $y] \
    [expr {abs($y - $y0)}] [list $x [expr {$y0 - $step}]] [expr {abs($y - $y1)}] [list $x [expr {$y1 + $step}]]]
  set best 1e9
  foreach {distance place} $sides {
    if {$distance < $best} { set best $distance; set spot $place }
  }
  place_cell $gate {*}$spot
}

# Register and memory clock pins below a clock cell, as timer pins
proc sinks_below {inst} {
  set name [$inst getName]
  if {[dict exists $::sinks_below $name]} { return [dict get $::sinks_below $name] }
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* [$master getName]]} {
      lappend sinks [sta::db_to_sta_pin $iterm]
    } else {
      lappend sinks {*}[sinks_below $load]
    }
  }
  dict set ::sinks_below $name $sinks
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / max(1, [llength $pins])}
}

# Pads between a trunk buffer and its taps: a clock buffer at the taps' centre, which
# takes the taps over from the trunk buffer
proc leg_items {node} {
  set net [[[[ord::get_db_block] findInst ctree_trunk_$node] findITerm X] getNet]
  set items {}
  foreach item [load_items $net] {
    if {[string match ctree_trunk_* [[[lindex $item 0] getInst] getName]]} continue
    lappend items $item
  }
  return $items
}

proc leg_sinks {node} {
  set sinks {}
  foreach item [leg_items $node] { lappend sinks {*}[sinks_below [[lindex $item 0] getInst]] }
  return $sinks
}

proc pad_leg {node} {
  set block [ord::get_db_block]
  set net [[[$block findInst ctree_trunk_$node] findITerm X] getNet]
  set items [leg_items $node]
  lassign [items_centre $items] x y
  set name ctree_pad_${node}_[incr ::clock_cell_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] $name]
  place_cell $inst $x $y
  set pad_net [clock_net $name]
  move_items $items $pad_net
  [$inst findITerm X] connect $pad_net
  [$inst findITerm A] connect $net
  lappend ::clock_cells $inst
}

# Sizes of the cells of one tree level, each one step at a time towards the target mean
# arrival of its sinks. A step that breaks the slew limit at the pins below is taken back.
proc size_level {cells target tolerance} {
  set changed {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set ladder [size_ladder $inst]
    set index [lsearch $ladder $master]
    if {$index < 0} continue
    set mean [mean_arrival [sinks_below $inst]]
    if {$mean < $target - $tolerance && $index > 0} {
      set step -1
    } elseif {$mean > $target + $tolerance && $index < [llength $ladder] - 1} {
      set step 1
    } else continue
    lappend changed [list $inst $master [lindex $ladder [expr {$index + $step}]] [slew_pins $inst]]
  }
  foreach entry $changed {
    lassign $entry inst master next pins
    $inst swapMaster [[ord::get_db] findMaster $next]
  }
  set undone 0
  foreach entry $changed {
    lassign $entry inst master next pins
    foreach pin $pins {
      lassign $pin iterm limit before
      set after [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]
      if {$after > $limit && $after > $before + 0.005} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
        break
      }
    }
  }
  return [list [llength $changed] $undone]
}

# Sizes that a clock cell may take towards the target. Leaves are sized by their load
# alone, since their transition at the registers is sign-off's limit.
proc size_ladder {inst} {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return $::clock_gate_sizes }
  if {[string match ctree_leaf_* [$inst getName]]} { return $::clock_leaf_sizes }
  if {[string match ctree_mid_* [$inst getName]]} { return $::clock_mid_sizes }
  return $::clock_buffer_sizes
}

# Input and load pins of a clock cell with their slew limits and present slews
proc slew_pins {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set pins [list [list $input $::clock_tree_slew [get_property [sta::db_to_sta_pin $input] slew_max_rise]]]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set limit [expr {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK" ? $::clock_sink_slew : $::clock_tree_slew}]
    lappend pins [list $iterm $limit [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]]
  }
  return $pins
}

proc spread {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A clock buffer in front of a cell, beside it, for a branch that no size makes late enough
proc pad_before {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set net [$input getNet]
  lassign [iterm_xy $input] x y
  set name ctree_delay_[incr ::clock_cell_count]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
  place_cell $pad $x $y
  set pad_net [clock_net $name]
  $input disconnect
  $input connect $pad_net
  [$pad findITerm X] connect $pad_net
  [$pad findITerm A] connect $net
  lappend ::clock_cells $pad
}

proc percentile {pins share} {
  set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]
}

# Mean clock arrival of the flops that capture a memory port's read data
proc capture_mean {macro port} {
  set values {}
  foreach end [get_fanout -from [get_pins -quiet $macro/dout$port*] -endpoints_only] {
    set flop [regsub {/[^/]+$} [get_full_name $end] ""]
    set pin [get_pins -quiet $flop/CLK]
    if {[llength $pin] == 1} { lappend values [get_property $pin arrival_max_rise] }
  }
  if {[llength $values] == 0} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Each memory clock towards its capture flops: a gate more than the lead bound early is
# made smaller, or gets a buffer in front at its largest size again; one more than the
# lag bound late is made larger.
proc balance_memory_clocks {gates rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach gate $gates {
      set pin [lindex [load_items [[$gate findITerm GCLK] getNet]] 0 0]
      set macro [[$pin getInst] getName]
      set port [string index [[$pin getMTerm] getName] end]
      set mean [capture_mean $macro $port]
      if {$mean eq ""} continue
      set lead [expr {$mean - [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]}]
      set ladder $::clock_gate_sizes
      set index [lsearch $ladder [[$gate getMaster] getName]]
      if {$lead > $::clock_sram_lead} {
        if {$index > 0} {
          $gate swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 1}]]]
        } else {
          pad_before $gate
          $gate swapMaster [[ord::get_db] findMaster [lindex $ladder end]]
        }
        incr changed
      } elseif {-$lead > $::clock_sram_lag && $index < [llength $ladder] - 1} {
        $gate swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        incr changed
      }
    }
    if {$changed == 0} break
    clock_parasitics
  }
  foreach gate $gates {
    set pin [lindex [load_items [[$gate findITerm GCLK] getNet]] 0 0]
    set macro [[$pin getInst] getName]
    set port [string index [[$pin getMTerm] getName] end]
    set mean [capture_mean $macro $port]
    if {$mean eq ""} continue
    puts [format "Clock memory %s/clk%s: %+.3f ns after its capture flops, gate %s" $macro $port \
      [expr {[get_property [sta::db_to_sta_pin $pin] arrival_max_rise] - $mean}] [[$gate getMaster] getName]]
  }
}

# The tree is balanced on the parasitics of a global route of the whole design, since
# the placement's estimates missed the routed arrivals of whole regions by up to 0.15 ns.
proc clock_parasitics {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Level of a core_clk tree cell by its name, or "" for any other cell
proc clock_level {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set output [[$inst findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return "memory gate" }
    }
    return gate
  }
  foreach {pattern level} {ctree_trunk_* trunk ctree_pad_* pad ctree_tap_* tap ctree_mid_* middle
    ctree_branch_* branch ctree_leaf_* leaf ctree_delay_* delay ctree_trim_* trim} {
    if {[string match $pattern $name]} { return $level }
  }
  return ""
}

# Worst transition at the register and memory pins that a leaf or gate drives
proc sink_slew {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
  }
  return $worst
}

# Leaves sized by their load: each leaf takes the smallest size, and steps up the ladder
# while a register pin below it passes the small leaves' transition limit; the strongest
# size takes what is left.
proc size_leaves_by_load {leaves} {
  set ladder [lmap name $::clock_leaf_sizes { [ord::get_db] findMaster $name }]
  foreach inst $leaves { $inst swapMaster [lindex $ladder 0] }
  set left $leaves
  foreach master [lrange $ladder 1 end] {
    set over {}
    foreach inst $left {
      if {[sink_slew $inst] > $::clock_leaf_small_slew} { lappend over $inst }
    }
    foreach inst $over { $inst swapMaster $master }
    set left $over
  }
  set counts [dict create]
  foreach inst $leaves { dict incr counts [[$inst getMaster] getName] }
  puts [format "Clock leaves by load: %s of %d leaves (limit %.3f ns at the register pins below the strongest size)" \
    [join [lmap {cell count} $counts { format "%d at %s" $count $cell }] ", "] [llength $leaves] $::clock_leaf_small_slew]
}

# After the balance, a small leaf whose register pins have come over the limit, as the
# branches above it were sized, steps up the ladder again
proc hold_leaf_limit {leaves} {
  set ladder $::clock_leaf_sizes
  set stepped 0
  foreach inst $leaves {
    while {[set index [lsearch $ladder [[$inst getMaster] getName]]] < [llength $ladder] - 1 && [sink_slew $inst] > $::clock_leaf_small_slew} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      incr stepped
    }
  }
  puts "Clock leaves over the small leaves' limit after the balance: $stepped steps up"
}

# Leaves by cell: count, registers and worst register pin transition
proc report_leaves {title} {
  set by_cell [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_level $inst] ne "leaf"} continue
    set cell [[$inst getMaster] getName]
    set sinks [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    set slew [sink_slew $inst]
    if {![dict exists $by_cell $cell]} { dict set by_cell $cell [list 0 0 0.0] }
    lassign [dict get $by_cell $cell] count registers worst
    dict set by_cell $cell [list [incr count] [incr registers $sinks] [expr {max($worst, $slew)}]]
  }
  dict for {cell values} $by_cell {
    lassign $values count registers worst
    puts [format "%s: %-28s %4d leaves, %5d registers, worst register pin %.3f ns" $title $cell $count $registers $worst]
  }
}

# Duty table: each register gate's share of cycles with its enable high
proc read_duties {} {
  set duties [dict create]
  set handle [open $::clock_duty_table]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> gate share]} { error "unparsed line in $::clock_duty_table: $line" }
    dict set duties [string map {\\ ""} $gate] $share
  }
  close $handle
  if {[dict size $duties] == 0} { error "no duty in $::clock_duty_table" }
  return $duties
}

# Duty of a gate by name; a copy takes its original's
proc gate_duty {duties name} {
  set name [string map {\\ ""} $name]
  if {[dict exists $duties $name]} { return [dict get $duties $name] }
  set original [regsub {_[0-9]+$} $name ""]
  if {[dict exists $duties $original]} { return [dict get $duties $original] }
  error "no duty for clock gate $name in $::clock_duty_table"
}

# Gate of each tree cell below a register gate, by walking down from the gates
proc gated_cells {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_level $inst] ne "gate"} continue
    set stack [list [[$inst findITerm GCLK] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[clock_level $load] eq ""} continue
        dict set result [$load getName] [$inst getName]
        set output [$load findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
      }
    }
  }
  return $result
}

# Cells and switched capacitance of each level: each cell's output net (pins and wire)
# at the slow corner's estimate, and the same weighted by the share of cycles in which
# the cell's clock runs. A cell below a register gate runs while the gate's enable is
# high, by the gate's entry in the duty table (the gate's name, or a copy's original);
# every other cell runs every cycle.
proc report_levels {title} {
  set duties [read_duties]
  set below [gated_cells]
  set scene [sta::cmd_scene]
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set level [clock_level $inst]
    if {$level eq ""} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    set net [get_nets -quiet [[$output getNet] getName]]
    set cap [expr {[llength $net] ? [$net capacitance $scene max] : 0.0}]
    set share 1.0
    set gate [expr {$level eq "gate" ? [$inst getName] : [dict exists $below [$inst getName]] ? [dict get $below [$inst getName]] : ""}]
    if {$gate ne ""} { set share [gate_duty $duties $gate] }
    if {![dict exists $levels $level]} { dict set levels $level [list 0 0.0 0.0] }
    lassign [dict get $levels $level] count total weighted
    dict set levels $level [list [incr count] [expr {$total + $cap}] [expr {$weighted + $cap * $share}]]
  }
  set all 0.0
  foreach level {trunk pad tap middle gate branch leaf delay trim "memory gate"} {
    if {![dict exists $levels $level]} continue
    lassign [dict get $levels $level] count total weighted
    set all [expr {$all + $weighted}]
    puts [format "%s: %-12s %5d cells, %8.2f pF on their outputs, %8.2f pF a cycle on the duties" $title $level $count \
      [expr {$total * 1e12}] [expr {$weighted * 1e12}]]
  }
  puts [format "%s: all %.2f pF a cycle on the duties" $title [expr {$all * 1e12}]]
}
