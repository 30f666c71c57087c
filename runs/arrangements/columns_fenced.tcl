# Arrangement 1 with the packet FIFOs, framers and links and the capture memories'
# registers held in the west channel, the FFT engine and the read registers of the
# outer east memories and of u_fft in the east channel, and no rows in the gaps (probe)
set gap_rows 0
set placement_regions 1
set region_boxes {
  west {west_x0 y0 west_x1 y1}
  east {east_x0 y0 east_x1 y1}
}
set region_units {
  u_pkt_if.u_command_fifo.*     west
  u_pkt_if.u_report_fifo.*      west
  u_pkt_if.u_framer_in.*        west
  u_pkt_if.u_framer_out.*       west
  u_pkt_if.u_pkt_link.*         west
  u_pkt_if.u_core_link.*        west
  u_cap0.*                      west
  u_cap1.*                      west
  u_ssb_capture.u_fft_engine.*  east
  u_bins1.*                     east
  u_bins3.*                     east
  u_fft.*                       east
  u_*                           free
}
