# Clock skew and insertion delay at the SRAM clock pins against the flops around them
source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_layer_rc

set limit $::env(CLOCK_CHECK_LIMIT)
set lead_limit $::env(CLOCK_CHECK_LEAD)
set block [ord::get_db_block]
set faults {}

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

# Without buffers between the clock ports and the registers there is no tree to judge.
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} { incr clock_buffers }
}
if {$clock_buffers < 2} { lappend faults "no clock tree: $clock_buffers clock buffers" }

proc rise_latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "no arrival at [get_full_name $pin]" }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay at every register clock pin, by clock
set register_latency [dict create]
foreach clock {core_clk pkt_clk} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */clk? $name]} continue
    set latency [rise_latency $pin]
    dict set register_latency $name $latency
    lappend values $latency
  }
  if {[llength $values] == 0} {
    lappend faults "no registers on $clock"
    continue
  }
  puts [format "Clock %s: %d flops, rise latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Each SRAM clock pin against the flops that launch its inputs and capture its outputs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {[llength $srams] != 9} { lappend faults "found [llength $srams] SRAMs, not 9" }
set report [open $::env(REPORT_DIR)/clock_tree_check.rpt w]
foreach sram $srams {
  foreach port {0 1} {
    set clock_pin "$sram/clk$port"
    set inputs [get_pins -quiet "$sram/addr$port* $sram/csb$port $sram/web$port $sram/wmask$port* $sram/din$port*"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      set name [get_full_name $start]
      if {[dict exists $register_latency $name]} { lappend launch $name }
    }
    set capture {}
    foreach output [get_pins -quiet "$sram/dout$port*"] {
      foreach end [get_fanout -from $output -endpoints_only] {
        set name [get_full_name $end]
        set flop_clock "[string range $name 0 [string last / $name]]CLK"
        if {[dict exists $register_latency $flop_clock]} { lappend capture $flop_clock }
      }
    }
    set capture [lsort -unique $capture]
    set launch [lsort -unique $launch]
    # An idle port has its clock tied and no flops on either side.
    if {[llength $launch] + [llength $capture] == 0} continue
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      lappend faults "$clock_pin: [llength $launch] launching and [llength $capture] capturing flops"
      continue
    }
    set sram_latency [rise_latency [get_pins $clock_pin]]
    set launch_mean [mean [lmap pin $launch { dict get $register_latency $pin }]]
    set capture_mean [mean [lmap pin $capture { dict get $register_latency $pin }]]
    set line [format "SRAM %-16s latency %.3f ns, launch flops %4d mean %.3f (%+.3f), capture flops %3d mean %.3f (%+.3f)" \
      $clock_pin $sram_latency [llength $launch] $launch_mean [expr {$sram_latency - $launch_mean}] \
      [llength $capture] $capture_mean [expr {$sram_latency - $capture_mean}]]
    puts $line
    puts $report $line
    foreach {side value} [list launch $launch_mean capture $capture_mean] {
      if {abs($sram_latency - $value) > $limit} {
        lappend faults [format "%s is %+.3f ns from its %s flops, over %.3f ns" $clock_pin [expr {$sram_latency - $value}] $side $limit]
      }
    }
    if {$capture_mean - $sram_latency > $lead_limit} {
      lappend faults [format "%s leads its capture flops by %.3f ns, over %.3f ns" $clock_pin [expr {$capture_mean - $sram_latency}] $lead_limit]
    }
  }
}
close $report

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT: $fault" }
  error "[llength $faults] faults in the clock tree"
}
puts "Clock tree: SRAM clock pins within $limit ns of their flops, and no more than $lead_limit ns ahead of their capture flops"
