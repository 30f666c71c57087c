# Bad input for the macro check of the placed design: u_bins4 moved against u_fft
source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_(fft|bins4)[./]u_sram$} [$inst getName] -> name]} { set macro($name) $inst }
}
set fft_box [$macro(fft) getBBox]
lassign [$macro(bins4) getLocation] x y
$macro(bins4) setPlacementStatus PLACED
$macro(bins4) setLocation [$fft_box xMax] $y
$macro(bins4) setPlacementStatus FIRM

write_db $::env(STAGE_OUT).odb
