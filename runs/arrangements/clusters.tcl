# Arrangement 2: the capture group (u_cap0, u_cap1, u_comb, u_fft) on the west side and
# the bin memories on the east, u_fft in the inner west column with its opening at the
# south edge, u_bins4 in the band against u_comb
set macro_places {
  u_cap0  0    north R90
  u_cap1  0    south MYR90
  u_comb  1    north MXR90
  u_fft   1    south R90
  u_bins4 band north R90
  u_bins0 2    north R90
  u_bins2 2    south MYR90
  u_bins1 3    north MXR90
  u_bins3 3    south R270
}
