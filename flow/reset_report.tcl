# Depth, sinks and insertion delay of the reset distribution, with recovery and removal slack
source [file join [file dirname [info script]] settings.tcl]
read_built_stage
if {[info exists ::env(REPORT_SPEF)]} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$::slow_corner $::env(REPORT_SPEF).max.spef
    read_spef -corner ${mode}_$::fast_corner $::env(REPORT_SPEF).min.spef
  }
} else {
  estimate_parasitics -placement
}

# Cells that a reset passes through on its way to the register pins
proc is_register {inst} {
  regexp {^sky130_fd_sc_hd__(s?e?df|dl)} [[$inst getMaster] getName]
}
proc is_async_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}
}

# Walk forward from a net: returns sinks as {iterm depth} and the cells of the tree
proc walk_tree {net} {
  set sinks {}
  set cells {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[is_async_pin $iterm]} { lappend sinks [list $iterm $depth] }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    set front $next
  }
  list $sinks $cells
}

# Register reset pins by instance name, for the timer's figures
set async_pins [dict create]
foreach pin [get_pins -hierarchical {*/RESET_B */SET_B}] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set async_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}

set block [ord::get_db_block]
set roots {
  core_rst_n port core_rst_n
  core_sync flop u_core_reset.stage2_q*
  pkt_rst_n port pkt_rst_n
  pkt_sync flop u_pkt_if.u_pkt_reset_sync.stage2_q*
}
foreach {label kind pattern} $roots {
  if {$kind eq "port"} {
    set root_net [[$block findBTerm $pattern] getNet]
    set root_pin [get_ports $pattern]
  } else {
    set flop [get_cells $pattern]
    if {[llength $flop] != 1} { error "no single flop matches $pattern" }
    set root_pin [get_pins -of_objects $flop -filter "direction == output"]
    set root_net [[sta::sta_to_db_pin $root_pin] getNet]
  }
  lassign [walk_tree $root_net] sinks cells
  set depth 0
  set levels [dict create]
  foreach entry $sinks {
    set depth [expr {max($depth, [lindex $entry 1])}]
    dict incr levels [lindex $entry 1]
  }
  set buffers [llength [lsort -unique $cells]]
  puts [format "Reset %-10s sinks %5d, cells in the tree %4d, depth %2d, sinks by depth: %s" \
    $label [llength $sinks] $buffers $depth [lsort -integer -stride 2 -index 0 $levels]]

  # Insertion delay at the slow corner, from the root pin to the register pins
  set start [get_property $root_pin arrival_max_fall]
  set late 0.0
  set early 1e9
  foreach entry $sinks {
    set iterm [lindex $entry 0]
    set arrival [get_property [dict get $async_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_fall]
    set late [expr {max($late, $arrival - $start)}]
    set early [expr {min($early, $arrival - $start)}]
  }
  puts [format "Reset %-10s insertion at %s: %.3f to %.3f ns" $label $::slow_corner $early $late]
}

# Recovery and removal, every mode and corner
foreach mode {func shift} {
  set_mode $mode
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach {check side} {recovery max removal min} {
      set paths [find_timing_paths -path_group asynchronous -path_delay $side -scenes [sta::find_scene ${mode}_$corner]]
      if {[llength $paths] == 0} {
        puts [format "Reset %-5s %s %-8s no paths" $mode $corner $check]
        continue
      }
      set path [lindex $paths 0]
      puts [format "Reset %-5s %s %-8s worst slack %7.3f ns at %s" $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
