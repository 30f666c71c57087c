# Arrangement 1 with u_comb facing the west channel and u_bins0, u_bins2 the east
# channel, at a placement density of 0.75 (probe)
set place_density 0.75
set macro_places {
  u_cap0  0      north R90
  u_cap1  0      south MYR90
  u_comb  1      north MXR90
  u_bins4 1      south MYR90
  u_fft   centre north R90
  u_bins0 2      north R90
  u_bins2 2      south MYR90
  u_bins1 3      north MXR90
  u_bins3 3      south R270
}
