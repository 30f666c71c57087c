# Arrangement 2 with u_bins0 and u_bins2 facing the band, the inner columns' gaps open
# to cells and the east channel strip (probe)
source [file join [file dirname [info script]] clusters.tcl]
set macro_places {
  u_cap0  0    north R90
  u_cap1  0    south MYR90
  u_comb  1    north MXR90
  u_fft   1    south R90
  u_bins4 band north R90
  u_bins0 2    north MXR90
  u_bins2 2    south R270
  u_bins1 3    north MXR90
  u_bins3 3    south R270
}
set free_gap_columns {0 3}
set east_channel_strip 20.0
