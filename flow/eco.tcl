# Timing and routing ECO on the routed design, on extracted parasitics of both corners
source [file join [file dirname [info script]] settings.tcl]
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $npc_cells -left 1 -right 1

proc count_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all {VIOLATED} $text
}

extract_corners $::env(STAGE_OUT).before
report_corners "Routed"
puts "Routed: [count_violations] slew, capacitance and fanout violations"
detailed_route -check_only -output_drc $::env(STAGE_OUT).before.drc.rpt

# Port buffers stay out of the repair (each port keeps its own), so one whose output
# breaks its slew or load limit on the routed wire, as fe_freq_word[6]'s buf_2 did with
# 205.5 fF against 198.7 in run r61, takes the next size here. The layout's extraction
# reads a little less than sign-off's (fe_freq_word[0]'s buf_2 passed here and read
# 200.5 fF in sign-off, run r89), so a port buffer within the load margin of its limit
# is taken as over it.
proc cell_load_limits {} {
  set limits [dict create]
  set handle [open $::env(LIB_SLOW)]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {$pin eq "X" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { dict set limits $cell $value }
  }
  close $handle
  return $limits
}
set ::port_load_limits [cell_load_limits]

proc upsize_port_buffer {inst net} {
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_(\d+)$} [[$inst getMaster] getName] -> kind size]} { return 0 }
  set next [dict get {1 2 2 4 4 8 6 8 8 12 12 16 16 16} $size]
  if {$next == $size} { return 0 }
  $inst setDoNotTouch 0
  replace_cell [$inst getName] sky130_fd_sc_hd__buf_$next
  $inst setDoNotTouch 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "Port buffer [$inst getName] on [$net getName]: [[$inst getMaster] getName]"
  return 1
}

proc upsize_port_buffers {} {
  set done [dict create]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] }
    foreach one $pin { lappend nets [[sta::sta_to_db_pin $one] getNet] }
  }
  set scene [sta::cmd_scene]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $::port_load_limits $master]} continue
    set limit [expr {[dict get $::port_load_limits $master] * (1.0 - $::cap_margin / 100.0)}]
    set load [[get_nets [$net getName]] capacitance $scene max]
    if {$load * 1e12 > $limit} { lappend nets $net }
  }
  foreach net $nets {
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![$inst isDoNotTouch] || [dict exists $done [$inst getName]]} continue
    if {[upsize_port_buffer $inst $net]} { dict set done [$inst getName] 1 }
  }
}

# Sign-off read the enables of u_track_filter's gate copies, one net of 1.6 mm along the
# north edge from a buf_6 at its west end, at 1.55 ns against 1.5 where this stage read
# 1.29 ns (run r106). A clock gate enable net whose loads reach farther than
# gate_enable_span from its driver gets a buffer for the loads in its far half, at the
# nearest of them.
set gate_enable_span 1000.0
proc split_gate_enables {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GATE] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] eq $::antenna_diode} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $distance $x $y]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest < $::gate_enable_span * $dbu} continue
    set far [lsort -real -index 1 [lmap load $loads { if {[lindex $load 1] > $farthest / 2} { set load } else continue }]]
    lassign [lindex $far 0] nearest distance x y
    set pins [lmap load $far { sta::db_to_sta_pin [lindex $load 0] }]
    # The tree's gates are kept from repair, so they are released for the insertion alone.
    set kept [lmap load $far { set inst [[lindex $load 0] getInst]; list $inst [$inst isDoNotTouch] }]
    foreach entry $kept { [lindex $entry 0] setDoNotTouch 0 }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::gate_enable_buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_enable_buffer -net_name gate_enable_net
    $net setDoNotTouch $held
    foreach entry $kept { [lindex $entry 0] setDoNotTouch [lindex $entry 1] }
    puts [format "Gate enable %s: %d of %d loads beyond %.0f um take a buffer" $name [llength $far] [llength $loads] \
      [expr {$farthest / 2.0 / $dbu}]]
    incr count
  }
  puts "Gate enables split: $count"
}
set gate_enable_buffer sky130_fd_sc_hd__buf_6

# Repair on the routed wires; touched nets lose their wires and are routed again. Antenna
# repeaters go in first, so that the slew repair sees the nets that they cut.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  if {$round == 1} { split_gate_enables }
  upsize_port_buffers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  repair_design_every_net 1
  buffer_slow_sram_inputs
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

  extract_corners $::env(STAGE_OUT).round$round
  report_corners "ECO round $round"
  set left [count_violations]
  puts "ECO round $round: $left slew, capacitance and fanout violations"
  if {$left == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
}

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage
