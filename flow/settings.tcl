# Settings shared by the layout stages

# Run
set_thread_count $::env(THREADS)
set top isonzo

# Kit
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
# conb_1 and and2_0 break the npc spacing rule (npc.2) beside some cells, o21ai_0 among
# them, unless each keeps a site free on both sides in every legalization.
set npc_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set port_buffer sky130_fd_sc_hd__buf_4
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Floorplan
set target_utilization 0.46
set aspect_ratio 1.6
# Core of the released outline (release 1.0 on), which the die keeps whatever the netlist's area
set released_core {2396.14 1498.72}
set tap_distance 14
set core_margin 10.0
set macro_edge_keepout 20.0
set north_edge_keepout 15.0
set min_channel 60.0
set fft_south_channel 40.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_halo 4.0
set mouth_blockage_depth 30.0
# The channel that takes the odd 6.9 um grid step between the macro rows (h1 or h2)
set wide_channel h1

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2
# Power of each macro for the static drop of a placed floorplan, in watts
set macro_power 0.006

# Routing
set min_signal_layer met1
set max_signal_layer met4
set min_clock_layer met3

# Placement. The target stays just above the cells' share of the free area, 52.2% with
# release 1.7's netlist: below it the placer falls back to a uniform density and stops
# swelling crowded cells after one round.
set place_density 0.54
# The placer's seed (its default is 1). The layout is a draw of the seed: on release
# 1.7's netlist at the density above, seed 6 left 147 gcell edges short after global
# route, seed 3 left 720, and seed 5 kept its crowded cells after one round of swelling
# in placement (runs/r25_median_start.rst)
set place_seed 6
set fifo_padding 4
set reset_leaf_sinks 24
set reset_leaf_span 600.0
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_branch_buffer sky130_fd_sc_hd__buf_16

# Scan
set scan_chains 8
set scan_packet_chain 7

# Corners from the clock tree on
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# pkt_clk tree by the tree builder
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.15
set clock_sink_cluster 20

# The core_clk tree's settings are in clock_settings.tcl, which the tree stages read.
set hold_margin 0.10
set setup_margin 0.05
set slew_margin 10
set cap_margin 10

# Global route
set layer_adjustment {met1 0.20}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_buffer sky130_fd_sc_hd__buf_8
# Detailed-route passes of a measurement route, which is never signed off
set measure_route_passes 4

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Outline of a wrapper's macro in um: x0 y0 x1 y1
proc macro_box {wrapper} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[regexp "^${wrapper}\[./\]u_sram\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "no macro in $wrapper"
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
}

proc read_stage {} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_sdc $::env(SDC)
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  set_dont_use $::dont_use
}

# From the clock tree on, both modes are timed at both corners, so that the repairs
# see the shift paths too. The SRAMs have a typical view only, which both corners take.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(LIB_FAST)
  foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
}

proc read_mode_constraints {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}

proc define_scenes {} {
  foreach mode {func shift} {
    define_scene ${mode}_$::slow_corner -mode $mode -liberty [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)]
    define_scene ${mode}_$::fast_corner -mode $mode -liberty [concat $::env(LIB_FAST) $::env(SRAM_LIBS)]
  }
  set_mode func
}

# Estimates follow the extraction rules of the slow corner.
proc read_layer_rc {} {
  set_extraction_rules_file $::env(RCX_MAX)
}

# Stages behind the clock tree read the constraints with propagated clocks.
proc read_built_stage {} {
  read_corner_libraries
  read_db $::env(STAGE_IN)
  set ::clock_tree_built 1
  read_mode_constraints
  define_scenes
  read_layer_rc
  set_dont_use $::dont_use
}

# Routed wires are extracted with the minimum rules for the fast corner and the maximum for the slow one.
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_MIN)
  write_spef $name.min.spef
  extract_parasitics -ext_model_file $::env(RCX_MAX)
  write_spef $name.max.spef
  foreach mode {func shift} {
    read_spef -corner ${mode}_$::fast_corner $name.min.spef
    read_spef -corner ${mode}_$::slow_corner $name.max.spef
  }
}

# Routed nets that still break a slew or load limit lose their wires, so that the repair can
# buffer them and the router lays them anew. The repair never cuts a routed net, and the
# worst of these were detours of over a millimetre round the crowded west end of H2.
proc unroute_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "Unrouted [dict size $nets] nets that break a slew or load limit"
}

# SRAM data and control inputs that the slew repair leaves above the SRAM views' limit,
# less the repair's margin, get a buffer beside their driver. The repair sizes the driver
# alone: run r80's u_fft din0[2] stayed at 0.208 ns at ss behind a nand2_8, over the
# limit of 0.20 ns, through three rounds of it, on a 16 um wire.
set sram_pin_transition $::env(SRAM_PIN_TRANSITION)
set sram_input_buffer sky130_fd_sc_hd__buf_4
proc buffer_slow_sram_inputs {} {
  set limit [expr {$::sram_pin_transition * (1.0 - $::slew_margin / 100.0)}]
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  foreach macro [get_cells -hierarchical u_*.u_sram] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[regexp {/clk[01]$} [get_full_name $pin]]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} { error "SRAM input [get_full_name $pin] has no driver" }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      insert_buffer -buffer_cell $::sram_input_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_input_buffer -net_name sram_input_net
      puts [format "SRAM input %s: %.3f ns over %.3f, buffered" [get_full_name $pin] $slew $limit]
      incr count
    }
  }
  puts "SRAM inputs buffered: $count"
}

# test_mode is constant in both modes, so the repair of slew and load passes over its
# tree unless the case analysis is taken off for the call. Sign-off checks that tree too.
proc repair_design_every_net {{routed 0}} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set_mode func
  if {$routed} { unroute_violators }
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports test_mode]
  }
  set_mode func
}

proc report_corners {title} {
  foreach mode {func shift} {
    foreach corner [list $::slow_corner $::fast_corner] {
      set scene [sta::find_scene ${mode}_$corner]
      foreach side {max min} {
        set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
        set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        puts [format "%s: %-5s %s %-5s worst slack %7.3f ns, TNS %8.3f ns" $title $mode $corner \
          [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
      }
    }
  }
}

proc write_stage {} {
  global_connect
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}
