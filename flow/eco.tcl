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

# Far clock sinks. A register far from its leaf buffer loads the whole leaf with a long
# wire, so a buffer beside the leaf buffer takes the far registers of that leaf.
proc buffer_far_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach driver [$block getInsts] {
    if {![string match clkbuf_leaf_* [$driver getName]]} continue
    set net [[$driver findITerm X] getNet]
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {[regexp {dlclkp} [[$inst getMaster] getName]]} continue
      set sink [$inst getBBox]
      set distance [expr {abs(([$sink xMin] + [$sink xMax]) / 2.0 / $dbu - $dx) + abs(([$sink yMin] + [$sink yMax]) / 2.0 / $dbu - $dy)}]
      if {$distance > $::clock_far_sink} {
        lappend far "[$inst getName]/CLK"
        puts [format "Far clock sink %s, %.0f um from %s" [$inst getName] $distance [$driver getName]]
      }
    }
    if {[llength $far] == 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # Halfway to the far registers, so that each half of the long wire has a driver of
    # its own; at the leaf buffer the far pin of run r61 still saw 152.78 ps at tt.
    set sx 0.0
    set sy 0.0
    foreach pin $far {
      set sink [[[ord::get_db_block] findInst [regsub {/CLK$} $pin ""]] getBBox]
      set sx [expr {$sx + ([$sink xMin] + [$sink xMax]) / 2.0 / $dbu}]
      set sy [expr {$sy + ([$sink yMin] + [$sink yMax]) / 2.0 / $dbu}]
    }
    set bx [expr {($dx + $sx / [llength $far]) / 2.0}]
    set by [expr {($dy + $sy / [llength $far]) / 2.0}]
    insert_buffer -buffer_cell $::clock_far_buffer -load_pins [get_pins $far] -location [list $bx $by] \
      -buffer_name clkbuf_far_$count -net_name clknet_far_$count
    incr count
  }
  puts "Far clock sinks: $count leaves buffered"
}

# Port buffers stay out of the repair (each port keeps its own), so one whose output
# breaks its slew or load limit on the routed wire, as fe_freq_word[6]'s buf_2 did with
# 205.5 fF against 198.7 in run r61, takes the next size here.
proc upsize_port_buffers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set done [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] }
    foreach one $pin {
      set iterm [sta::sta_to_db_pin $one]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![$inst isDoNotTouch] || [dict exists $done [$inst getName]]} continue
      if {![regexp {^sky130_fd_sc_hd__(clk)?buf_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
      set next [dict get {1 2 2 4 4 8 6 8 8 12 12 16 16 16} $size]
      if {$next == $size} continue
      $inst setDoNotTouch 0
      replace_cell [$inst getName] sky130_fd_sc_hd__buf_$next
      $inst setDoNotTouch 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set done [$inst getName] 1
      puts "Port buffer [$inst getName] on [$net getName]: [[$inst getMaster] getName]"
    }
  }
}

# Early memory clocks. A gated memory clock that reaches its pin well before the flops
# that capture its read data (u_fft's port 1 at -0.266 ns against the project's 0.25
# ns limit in run r62) takes a clock buffer in front of the pin.
set sram_clock_early 0.125
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
proc delay_early_sram_clocks {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach port {0 1} {
      set clock [get_pins -quiet $name/clk$port]
      set net [[sta::sta_to_db_pin $clock] getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {dlclkp} [[[$driver getInst] getMaster] getName]]} continue
      set capture {}
      foreach end [get_fanout -from [get_pins -quiet $name/dout$port*] -endpoints_only] {
        set flop [regsub {/[^/]+$} [get_full_name $end] ""]
        set pin [get_pins -quiet $flop/CLK]
        if {[llength $pin] == 1} { lappend capture [get_property $pin arrival_max_rise] }
      }
      if {[llength $capture] == 0} continue
      set mean [expr {[tcl::mathop::+ {*}$capture] / double([llength $capture])}]
      set early [expr {$mean - [get_property $clock arrival_max_rise]}]
      if {$early <= $::sram_clock_early} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $clock \
        -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
      puts [format "SRAM clock %s/clk%d %.3f ns before its capture flops: %s" $name $port $early $::sram_clock_buffer]
      incr count
    }
  }
  puts "Early SRAM clocks: $count delayed"
}

# Repair on the routed wires; touched nets lose their wires and are routed again. Antenna
# repeaters go in first, so that the slew repair sees the nets that they cut.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    buffer_far_sinks
    delay_early_sram_clocks
  }
  upsize_port_buffers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  repair_design_every_net 1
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
