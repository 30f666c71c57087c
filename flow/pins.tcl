# Pin placement by interface, from the macro grid
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc span {low high} { format "%.2f-%.2f" $low $high }

lassign [macro_box u_fft] fft_x0 fft_y0 fft_x1 fft_y1
lassign [macro_box u_bins4] bins4_x0 bins4_y0 bins4_x1 bins4_y1
lassign [macro_box u_comb] comb_x0 comb_y0 comb_x1 comb_y1
lassign [macro_box u_cap1] cap1_x0 cap1_y0 cap1_x1 cap1_y1
lassign [macro_box u_cap0] cap0_x0 cap0_y0 cap0_x1 cap0_y1
lassign [macro_box u_bins3] bins3_x0 bins3_y0 bins3_x1 bins3_y1
lassign [macro_box u_bins1] bins1_x0 bins1_y0 bins1_x1 bins1_y1
set h1 [list [expr {max($comb_y1, $fft_y1)}] $cap1_y0]
set h2 [list $cap1_y1 $cap0_y0]

# Buses of the neighbours in a designed order, bit 0 first: west to east along the
# south edge, south to north along the west edge. Each group starts at the low end
# of its span and keeps a fixed pitch, so that a neighbour's bus reaches it straight.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "${name}\[$bit\]" }
  return $bits
}
proc place_group {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set position $start
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position [expr {[$die yMin] / double($dbu)}]]
      set size {0.14 0.97}
    } else {
      set location [list [expr {[$die xMin] / double($dbu)}] $position]
      set size {0.97 0.30}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# The designed order missed the global-route gate (runs r16 to r18 and r24 to r26), so the
# pin placer orders each interface's span until the floorplan gives the buses room.
if {$designed_pin_order} {
  # Front end in the pocket east of u_fft: samples, frequency word, then clock and reset
  set position [expr {$fft_x1 + $pin_group_gap}]
  set position [place_group [concat fe_valid [bus_bits fe_i 12] [bus_bits fe_q 12]] south $pin_ver_layer $position $pin_pitch_south]
  set position [place_group [concat fe_freq_load [bus_bits fe_freq_word 16]] south $pin_ver_layer \
    [expr {$position + $pin_group_gap}] $pin_pitch_south]
  place_group {core_rst_n core_clk} south $pin_ver_layer [expr {$position + $pin_group_gap}] $pin_pitch_south

  # Packet streams at the channel mouths of the west edge: in at H2, out with the clock at H1
  set packet_in [concat [bus_bits pkt_in_data 32] pkt_in_valid pkt_in_ready]
  set width [expr {([llength $packet_in] - 1) * $pin_pitch_west}]
  place_group $packet_in west $pin_hor_layer [expr {([lindex $h2 0] + [lindex $h2 1] - $width) / 2.0}] $pin_pitch_west
  set packet_out [concat {pkt_rst_n pkt_clk} [bus_bits pkt_out_data 32] pkt_out_valid pkt_out_ready]
  set width [expr {([llength $packet_out] - 1) * $pin_pitch_west}]
  place_group $packet_out west $pin_hor_layer [expr {([lindex $h1 0] + [lindex $h1 1] - $width) / 2.0}] $pin_pitch_west
} else {
  # Front end, core clock and core reset: south, in the pocket east of u_fft
  set_io_pin_constraint -region bottom:[span $fft_x1 $bins4_x0] \
    -pin_names [get_ports {fe_valid fe_i[*] fe_q[*] fe_freq_word[*] fe_freq_load core_clk core_rst_n}]

  # Packet streams: west, in at the mouth of H2 and out at the mouth of H1
  set_io_pin_constraint -region left:[span {*}$h2] \
    -pin_names [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_ready}]
  set_io_pin_constraint -region left:[span {*}$h1] \
    -pin_names [get_ports {pkt_out_data[*] pkt_out_valid pkt_out_ready pkt_clk pkt_rst_n}]
}

# Timing strobe: east, at the mouth of H2
set_io_pin_constraint -region right:[span [expr {$bins3_y1}] [expr {$bins1_y0}]] \
  -pin_names [get_ports ts_strobe]

# Test: north
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_stage
