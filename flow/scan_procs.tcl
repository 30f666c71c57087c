# Netlist walks shared by the spare cell stage and the metal-only revision

# Loads of a net, its drivers left out
proc net_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc is_chain_buffer {inst} {
  regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

# The scan flops of every chain in shift order, from its scan_in port through buffers to
# its scan_out port: a dict of chain number to a list of instances.
proc scan_chain_order {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set flops {}
    set net [$bterm getNet]
    set steps 0
    while {1} {
      set next ""
      set queue [list $net]
      set seen [dict create]
      set ended 0
      while {[llength $queue] && $next eq ""} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach out [$net getBTerms] {
          if {[string match scan_out* [$out getName]]} { set ended 1 }
        }
        foreach iterm [net_loads $net] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} { set next $inst; break }
          if {[is_chain_buffer $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
          }
        }
      }
      if {$next eq ""} {
        if {!$ended} { error "chain $chain stops at net [$net getName]" }
        break
      }
      lappend flops $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} { error "chain $chain stops at [$next getName], whose Q is open" }
      if {[incr steps] > 100000} { error "chain $chain loops" }
    }
    dict set chains $chain $flops
  }
  return $chains
}

# Clock source of a clock net, traced back through buffers and inverters: the port's
# name, or "" for a net without a port behind it, and whether a clock gate lies between.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set gated 1
      set input [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set input [$inst findITerm A]
    } else {
      return [list "" $gated]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $gated] }
    set net [$input getNet]
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
