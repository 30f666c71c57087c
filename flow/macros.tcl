# Macro placement: turned memories in four columns around a logic band, taps and blockages
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z0-9]+)[./]u_sram$} [$inst getName] -> wrapper]} {
    error "macro [$inst getName] is not inside a known wrapper"
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != [expr {[llength $macro_columns] / 4 + 1}]} {
  error "found [dict size $macros] macros: [dict keys $macros]"
}

# Width and height of a macro as placed, turned or not
proc placed_size {inst orient} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  list $width $height
}

# Tops sit 0.8 um above a multiple of 6.9 um, which the router's tracks over the macros need.
proc top_on_grid {top direction} {
  set steps [expr {($top - $::macro_top_offset) / $::macro_top_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  expr {$steps * $::macro_top_pitch + $::macro_top_offset}
}

# Columns: the outer ones against the west and east keep-outs, the inner ones an inner
# channel further in, and the band between the inner columns.
lassign [placed_size [dict get $macros u_bins0] R90] column_width memory_height
lassign [placed_size [dict get $macros u_fft] $fft_orient] fft_width fft_height
set column_x [list \
  [expr {$core_x0 + $macro_edge_keepout}] \
  [expr {$core_x0 + $macro_edge_keepout + $column_width + $inner_channel}] \
  [expr {$core_x1 - $macro_edge_keepout - 2 * $column_width - $inner_channel}] \
  [expr {$core_x1 - $macro_edge_keepout - $column_width}]]
set band_x0 [expr {[lindex $column_x 1] + $column_width}]
set band_x1 [lindex $column_x 2]
set band_width [expr {$band_x1 - $band_x0}]
set fft_channel [expr {($band_width - $fft_width) / 2.0}]
if {$fft_channel < $min_channel} {
  error "u_fft leaves [format %.1f $fft_channel] um on each side in a band of [format %.1f $band_width] um"
}

# Rows: the north row against the north keep-out, the south row against the south one.
# Both rows hold the same four columns, so the supply rings of every memory lie on two
# lines across the block for each row.
set north_top [top_on_grid [expr {$core_y1 - $north_edge_keepout}] down]
set south_top [top_on_grid [expr {$core_y0 + $south_edge_keepout + $memory_height}] up]
set row_y [dict create north [expr {$north_top - $memory_height}] south [expr {$south_top - $memory_height}]]
set gap [expr {[dict get $row_y north] - $south_top}]
if {$gap < $min_gap} {
  error "the gap between the rows is [format %.1f $gap] um, below $min_gap um"
}

foreach {wrapper column row orient} $macro_columns {
  set inst [dict get $macros $wrapper]
  set x [lindex $column_x $column]
  set y [dict get $row_y $row]
  # DEF places a turned macro by the lower left corner of its outline.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-8s %-5s at (%.2f, %.2f) top %.2f" $wrapper $orient $x $y [expr {$y + $memory_height}]]
}

# u_fft at the north end of the band, centred
set fft_x [expr {$band_x0 + $fft_channel}]
set fft_y [expr {$north_top - $fft_height}]
set inst [dict get $macros u_fft]
$inst setOrient $fft_orient
$inst setLocation [expr {round($fft_x * $dbu)}] [expr {round($fft_y * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "Macro %-8s %-5s at (%.2f, %.2f) top %.2f" u_fft $fft_orient $fft_x $fft_y $north_top]
puts [format "Band %.1f um wide from x %.1f, u_fft channels %.1f um, inner channels %.1f um, gap %.1f um" \
  $band_width $band_x0 $fft_channel $inner_channel $gap]

# Rows around the macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages: global placement keeps out of them, while repair may still put buffers there.
proc blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# The gaps between the memories of a column are the only east-west ways out of the outer
# columns, so they take no cells. Neither do the keep-outs outside the columns, which
# hold taps and the ties of the idle ports only.
set gap_y0 $south_top
set gap_y1 [dict get $row_y north]
foreach x $column_x {
  blockage $x $gap_y0 [expr {$x + $column_width}] $gap_y1
  blockage $x $core_y0 [expr {$x + $column_width}] [dict get $row_y south]
  blockage $x $north_top [expr {$x + $column_width}] $core_y1
}
blockage $core_x0 $core_y0 [lindex $column_x 0] $core_y1
blockage [expr {[lindex $column_x 3] + $column_width}] $core_y0 $core_x1 $core_y1
blockage $fft_x $north_top [expr {$fft_x + $fft_width}] $core_y1

write_stage
