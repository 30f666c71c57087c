# Pin placement by interface, from the macro columns
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc span {low high} { format "%.2f-%.2f" $low $high }

# Band between the inner columns and the gap between the rows
lassign [macro_box u_comb] comb_x0 comb_y0 comb_x1 comb_y1
lassign [macro_box u_bins0] bins0_x0 bins0_y0 bins0_x1 bins0_y1
lassign [macro_box u_cap0] cap0_x0 cap0_y0 cap0_x1 cap0_y1
lassign [macro_box u_cap1] cap1_x0 cap1_y0 cap1_x1 cap1_y1
lassign [macro_box u_bins1] bins1_x0 bins1_y0 bins1_x1 bins1_y1
lassign [macro_box u_bins3] bins3_x0 bins3_y0 bins3_x1 bins3_y1
set band [list $comb_x1 $bins0_x0]
set west_gap [list $cap1_y1 $cap0_y0]
set east_gap [list $bins3_y1 $bins1_y0]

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

proc centred_start {span count pitch extra} {
  expr {([lindex $span 0] + [lindex $span 1] - ($count - 1) * $pitch - $extra) / 2.0}
}

# Front end, then core reset and clock, centred on the band's south edge
set samples [concat [bus_bits fe_i 12] [bus_bits fe_q 12] fe_valid]
set frequency [concat [bus_bits fe_freq_word 16] fe_freq_load]
set count [expr {[llength $samples] + [llength $frequency] + 2}]
set position [centred_start $band $count $pin_pitch_south [expr {2 * $pin_group_gap}]]
set position [place_group $samples south $pin_ver_layer $position $pin_pitch_south]
set position [place_group $frequency south $pin_ver_layer [expr {$position + $pin_group_gap}] $pin_pitch_south]
place_group {core_rst_n core_clk} south $pin_ver_layer [expr {$position + $pin_group_gap}] $pin_pitch_south

# Packet streams in the west gap: out with its clock and reset to the south, in to the north
set packet_out [concat {pkt_rst_n pkt_clk} [bus_bits pkt_out_data 32] pkt_out_valid pkt_out_ready]
set packet_in [concat [bus_bits pkt_in_data 32] pkt_in_valid pkt_in_ready]
set count [expr {[llength $packet_out] + [llength $packet_in]}]
set position [centred_start $west_gap $count $pin_pitch_west $pin_group_gap]
set position [place_group $packet_out west $pin_hor_layer $position $pin_pitch_west]
place_group $packet_in west $pin_hor_layer [expr {$position + $pin_group_gap}] $pin_pitch_west

# Timing strobe: east, in the east gap
set_io_pin_constraint -region right:[span {*}$east_gap] -pin_names [get_ports ts_strobe]

# Test: north, over the band
set_io_pin_constraint -region top:[span {*}$band] \
  -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_stage
