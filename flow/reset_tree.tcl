# Reset distribution as a placed buffer tree from the synchronizer's bypass mux
#
# Synthesis and slew repair leave the reset of some 1,460 registers as a chain of
# buffers grown net by net, up to 21 deep. Here the buffers below the mux are taken
# out and a tree is built in their place: the sinks are cut in halves along the
# longer side of their box until a leaf holds at most reset_leaf_sinks registers
# within reset_leaf_span um, each branch drives up to four parts, and each buffer stands on the
# sink nearest the middle of what it drives, so that it lands in a channel row.

proc reset_is_buffer {inst} {
  expr {![$inst isDoNotTouch] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]}
}

# Sinks: {iterm x y}, in um
proc reset_sink_box {sinks} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach sink $sinks {
    lassign $sink iterm x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  list $x0 $y0 $x1 $y1
}

proc reset_halves {sinks} {
  lassign [reset_sink_box $sinks] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc reset_is_leaf {sinks} {
  lassign [reset_sink_box $sinks] x0 y0 x1 y1
  expr {[llength $sinks] <= $::reset_leaf_sinks && ($x1 - $x0) + ($y1 - $y0) <= $::reset_leaf_span}
}

# The point of the list nearest the centroid of the list
proc reset_medoid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance 1e18
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lrange $best 1 2
}

proc reset_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$inst findITerm X] connect $net
  list $inst $net
}

# Builds the subtree of the sinks and returns its input: {iterm x y}
proc reset_subtree {label sinks depth} {
  global reset_tree_cells reset_tree_depth
  if {[reset_is_leaf $sinks]} {
    set children $sinks
    set master $::reset_leaf_buffer
  } else {
    # Up to four parts: the largest part that is no leaf is cut in half until there are four.
    set parts [list $sinks]
    while {[llength $parts] < 4} {
      set largest -1
      for {set index 0} {$index < [llength $parts]} {incr index} {
        set part [lindex $parts $index]
        if {![reset_is_leaf $part] && ($largest < 0 || [llength $part] > [llength [lindex $parts $largest]])} {
          set largest $index
        }
      }
      if {$largest < 0} break
      set parts [concat [lreplace $parts $largest $largest] [reset_halves [lindex $parts $largest]]]
    }
    set children {}
    foreach part $parts { lappend children [reset_subtree $label $part [expr {$depth + 1}]] }
    set master $::reset_branch_buffer
  }
  set reset_tree_depth [expr {max($reset_tree_depth, $depth)}]
  lassign [reset_medoid $children] x y
  lassign [reset_buffer reset_${label}_[incr reset_tree_cells] $master $x $y] inst net
  foreach child $children {
    set iterm [lindex $child 0]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  list [$inst findITerm A] $x $y
}

# Replaces the buffers below the bypass mux that follows the synchronizer flop
proc build_reset_tree {label flop_pattern} {
  global reset_tree_cells reset_tree_depth
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops [get_cells $flop_pattern]
  if {[llength $flops] != 1} { error "reset tree $label: $flop_pattern matches [llength $flops] cells" }
  set flop [sta::sta_to_db_inst $flops]
  # The mux hangs on the flop's output, or behind a buffer that placement put there.
  set mux ""
  set nets [list [[$flop findITerm Q] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [reset_is_buffer $inst]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[regexp {^sky130_fd_sc_hd__mux2_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
    }
  }
  if {$mux eq ""} { error "reset tree $label: no bypass mux on the output of [$flop getName]" }
  set root [[$mux findITerm X] getNet]

  # Buffers below the mux and the loads that they reach
  set buffers {}
  set sinks {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[reset_is_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [$inst getLocation] x y }
        lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    set front $next
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Trunk at the mux, then the tree
  set reset_tree_cells 0
  set reset_tree_depth 0
  set top [reset_subtree $label $sinks 1]
  lassign [$mux getLocation] x y
  lassign [reset_buffer reset_${label}_trunk $::reset_branch_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] trunk net
  [lindex $top 0] connect $net
  [$trunk findITerm A] connect $root

  # Held from here on: the tree is sized for its loads, and repair would grow it again.
  foreach inst [$block getInsts] {
    if {[string match reset_${label}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  $root setDoNotTouch 1
  puts [format "Reset tree %s: removed %d buffers, %d sinks, %d buffers in %d levels below the trunk" \
    $label [llength $buffers] [llength $sinks] $reset_tree_cells $reset_tree_depth]
}
