# Clock of every spare flop: its leaf's driver, and no clock gate on the way from the port
source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)

read_layer_rc

set block [ord::get_db_block]
set faults {}
set limit $::env(SPARE_CLOCK_GAP)

# Routed wires are extracted; a database without them is timed on its placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_MAX) -for_timing
} else {
  estimate_parasitics -placement
}

proc rise_latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "no arrival at [get_full_name $pin]" }
  return $value
}

# The flop before a scan input and the flop after a scan output, through chain buffers
proc chain_flop {pin direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    if {$direction eq "before"} {
      set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    } else {
      set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    set next ""
    foreach candidate $pins {
      set cell [get_cells -of_objects $candidate]
      set name [get_full_name $candidate]
      if {$direction eq "before" && [string match */Q $name]} { return $cell }
      if {$direction eq "after" && [string match */SCD $name]} { return $cell }
      if {[regexp {__(clk)?(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        set next [get_pins -quiet [get_full_name $cell]/[expr {$direction eq "before" ? "A" : "X"}]]
        if {$next eq ""} { set next [get_pins -quiet [get_full_name $cell]/Y] }
      }
    }
    if {$next eq ""} { return "" }
    set pin $next
  }
  return ""
}
set flops 0
set report [open $::env(REPORT_DIR)/spare_clocks.rpt w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  incr flops
  set pin [get_pins [$inst getName]/CLK]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend faults "[$inst getName]/CLK is open"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]

  # A leaf drives register clock pins alone.
  set others {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set type [get_property [get_cells -of_objects $load] ref_name]
    if {![string match */CLK [get_full_name $load]] || [regexp {dlclkp|__clk|__buf|__inv} $type]} {
      lappend others "[get_full_name $load] ($type)"
    }
  }
  if {[llength $others]} { lappend faults "[$inst getName]: leaf [get_full_name $net] also drives [lindex $others 0]" }

  # Clock arrival against the flops before and after it in its chain
  set latency [rise_latency $pin]
  set gaps {}
  foreach direction {before after} {
    set neighbour [chain_flop [get_pins [$inst getName]/[expr {$direction eq "before" ? "SCD" : "Q"}]] $direction]
    if {$neighbour eq ""} {
      lappend faults "[$inst getName]: no scan flop $direction it"
      continue
    }
    set gap [expr {$latency - [rise_latency [get_pins [get_full_name $neighbour]/CLK]]}]
    lappend gaps [format "%+.3f" $gap]
    if {abs($gap) > $limit} {
      lappend faults [format "%s: clock %+.3f ns from the flop %s it in its chain, over %.3f ns" [$inst getName] $gap $direction $limit]
    }
  }
  set driver [expr {[llength $drivers] == 1 ? "[get_full_name $drivers] ([get_property [get_cells -of_objects $drivers] ref_name])" : "none"}]

  # Back from the leaf through the tree's cells to a port, noting every clock gate
  set gates {}
  set others {}
  set ports {}
  set trace $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set from [get_pins -quiet -of_objects $trace -filter "direction == output"]
    if {[llength $from] == 0} {
      set ports [lmap port [get_ports -quiet -of_objects $trace] { get_full_name $port }]
      break
    }
    set cell [get_cells -of_objects $from]
    set type [get_property $cell ref_name]
    if {[string match *dlclkp* $type]} {
      lappend gates [get_full_name $cell]
      set input [get_pins -quiet [get_full_name $cell]/CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $type]} {
      set input [get_pins -quiet [get_full_name $cell]/A]
    } else {
      lappend others "[get_full_name $cell] ($type)"
      break
    }
    set trace [get_nets -quiet -of_objects $input]
    if {$trace eq ""} break
  }
  set line [format "Spare flop %-32s leaf %-28s driver %-40s from %s, clock gates: %s, latency %.3f ns, against chain neighbours %s ns" \
    [$inst getName] [get_full_name $net] $driver [join $ports ,] [expr {[llength $gates] ? [join $gates ,] : "none"}] \
    $latency [join $gaps " "]]
  puts $report $line
  if {[llength $drivers] != 1} { lappend faults "[$inst getName]: leaf [get_full_name $net] has [llength $drivers] drivers" }
  if {$ports ne "core_clk"} { lappend faults "[$inst getName]: clock traced to '[join $ports ,]', not core_clk" }
  if {[llength $others]} { lappend faults "[$inst getName]: [join $others ,] on the clock path" }
  if {[llength $gates]} { lappend faults "[$inst getName]: gated by [join $gates ,]" }
}
close $report
if {$flops == 0} { lappend faults "no spare flop in the design" }

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT: $fault" }
  error "[llength $faults] faults in the spare flops' clocks"
}
puts "Spare clocks: $flops spare flops, each on an ungated core_clk leaf, within $limit ns of its chain neighbours"
