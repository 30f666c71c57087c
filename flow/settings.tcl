# Settings shared by the layout stages

# Run
set_thread_count $::env(THREADS)
set top isonzo

# Kit
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Floorplan
set target_utilization 0.46
set aspect_ratio 1.6
set tap_distance 14
set core_margin 10.0
set macro_edge_keepout 20.0
set min_channel 60.0
set fft_south_channel 40.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_halo 4.0
set mouth_blockage_depth 30.0

# Pins
set pin_hor_layer met3
set pin_ver_layer met2

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2

# Routing
set min_signal_layer met1
set max_signal_layer met4

# Placement
set place_density 0.52

# Scan
set scan_chains 8
set scan_packet_chain 7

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

proc write_stage {} {
  global_connect
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}
