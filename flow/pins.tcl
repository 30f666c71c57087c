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

# The designed bit order of the neighbours' buses missed the global-route gate in every
# attempt (doc/pin_order.rst), so the pin placer orders each interface's span.

# Front end, core clock and core reset: south, in the pocket east of u_fft
set_io_pin_constraint -region bottom:[span $fft_x1 $bins4_x0] \
  -pin_names [get_ports {fe_valid fe_i[*] fe_q[*] fe_freq_word[*] fe_freq_load core_clk core_rst_n}]

# Packet streams: west, in at the mouth of H2 and out at the mouth of H1
set_io_pin_constraint -region left:[span {*}$h2] \
  -pin_names [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_ready}]
set_io_pin_constraint -region left:[span {*}$h1] \
  -pin_names [get_ports {pkt_out_data[*] pkt_out_valid pkt_out_ready pkt_clk pkt_rst_n}]

# Timing strobe: east, at the mouth of H2
set_io_pin_constraint -region right:[span [expr {$bins3_y1}] [expr {$bins1_y0}]] \
  -pin_names [get_ports ts_strobe]

# Test: north
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_stage
