# Macro placement: a 3 by 3 grid of SRAMs, taps and channel blockages
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Column, row and orientation of each wrapper. Port 0 sits on the bottom face and the
# lower left face of an unturned macro; each is turned so that port 0 faces the
# channel of the logic that drives it.
set macro_grid {
  u_cap0  0 2 MY
  u_bins0 1 2 MY
  u_bins1 2 2 R0
  u_cap1  0 1 MY
  u_bins2 1 1 R180
  u_bins3 2 1 MX
  u_comb  0 0 R180
  u_fft   1 0 MX
  u_bins4 2 0 MX
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z0-9]+)[./]u_sram$} [$inst getName] -> wrapper]} {
    error "macro [$inst getName] is not inside a known wrapper"
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != [expr {[llength $macro_grid] / 4}]} {
  error "found [dict size $macros] macros: [dict keys $macros]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Tops sit 0.8 um above a multiple of 6.9 um, which the router's tracks over the macros need.
proc top_on_grid {top direction} {
  set steps [expr {($top - $::macro_top_offset) / $::macro_top_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  expr {$steps * $::macro_top_pitch + $::macro_top_offset}
}

# Columns: equal vertical channels
lassign [size_of [dict get $macros u_bins0]] wide_width wide_height
lassign [size_of [dict get $macros u_fft]] fft_width fft_height
set channel_x [expr {($core_x1 - $core_x0 - 2 * $macro_edge_keepout - 3 * $wide_width) / 2.0}]
if {$channel_x < $min_channel} { error "vertical channels of $channel_x um are below $min_channel um" }
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$core_x0 + $macro_edge_keepout + $column * ($wide_width + $channel_x)}]
}

# Rows: row 2 against the north keep-out, row 0 against the south one with u_fft raised,
# and row 1 halfway between them. The north keep-out is the narrower one, since the ties of
# the idle ports there need fewer tracks than the strips beside the west and east faces.
set row2_top [top_on_grid [expr {$core_y1 - $north_edge_keepout}] down]
set row0_top [top_on_grid [expr {$core_y0 + $macro_edge_keepout + $wide_height}] up]
set fft_top [top_on_grid [expr {$core_y0 + $fft_south_channel + $fft_height}] up]
set row0_ceiling [expr {max($row0_top, $fft_top)}]
set row2_bottom [expr {$row2_top - $wide_height}]
set row1_bottom [expr {$row0_ceiling + ($row2_bottom - $row0_ceiling - $wide_height) / 2.0}]
# H1 takes the odd grid step unless the settings give it to H2 (run r26).
set row1_top [top_on_grid [expr {$row1_bottom + $wide_height}] [expr {$wide_channel eq "h2" ? "down" : "up"}]]
set channel_h1 [expr {$row1_top - $wide_height - $row0_ceiling}]
set channel_h2 [expr {$row2_top - $wide_height - $row1_top}]
if {min($channel_h1, $channel_h2) < $min_channel} {
  error "horizontal channels of $channel_h1 and $channel_h2 um are below $min_channel um"
}
set row_top [list $row0_top $row1_top $row2_top]

foreach {wrapper column row orient} $macro_grid {
  set inst [dict get $macros $wrapper]
  lassign [size_of $inst] width height
  set x [lindex $column_x $column]
  set top [expr {$wrapper eq "u_fft" ? $fft_top : [lindex $row_top $row]}]
  set y [expr {$top - $height}]
  # DEF places a turned macro by the lower left corner of its outline, as R0 does.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-8s %-5s at (%.2f, %.2f) top %.2f" $wrapper $orient $x $y $top]
}
puts [format "Channels: vertical %.1f um, H1 %.1f um, H2 %.1f um" $channel_x $channel_h1 $channel_h2]

# Rows around the macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the channel mouths at the core edge keep the placer from
# packing logic where every route into a channel has to pass.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
for {set column 0} {$column < 2} {incr column} {
  set x0 [expr {[lindex $column_x $column] + $wide_width}]
  set x1 [expr {$x0 + $channel_x}]
  soft_blockage $x0 $core_y0 $x1 [expr {$core_y0 + $mouth_blockage_depth}]
  soft_blockage $x0 [expr {$core_y1 - $mouth_blockage_depth}] $x1 $core_y1
}
foreach {y0 y1} [list $row0_ceiling [expr {$row1_top - $wide_height}] $row1_top [expr {$row2_top - $wide_height}]] {
  soft_blockage $core_x0 $y0 [expr {$core_x0 + $mouth_blockage_depth}] $y1
  soft_blockage [expr {$core_x1 - $mouth_blockage_depth}] $y0 $core_x1 $y1
}

write_stage
