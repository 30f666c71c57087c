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
if {[dict size $macros] != [llength $macro_places] / 4} {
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
set column_x [list \
  [expr {$core_x0 + $macro_edge_keepout}] \
  [expr {$core_x0 + $macro_edge_keepout + $column_width + $west_channel}] \
  [expr {$core_x1 - $macro_edge_keepout - 2 * $column_width - $east_channel}] \
  [expr {$core_x1 - $macro_edge_keepout - $column_width}]]
set band_x0 [expr {[lindex $column_x 1] + $column_width}]
set band_x1 [lindex $column_x 2]
set band_width [expr {$band_x1 - $band_x0}]

# Rows: the north row against the north keep-out, the south row against the south one.
# Both rows hold the same four columns, so the supply rings of every memory lie on two
# lines across the block for each row.
set north_top [top_on_grid [expr {$core_y1 - $north_edge_keepout}] down]
set south_top [top_on_grid [expr {$core_y0 + $south_edge_keepout + $memory_height}] up]
set south_y [expr {$south_top - $memory_height}]
set gap_y0 $south_top
set gap_y1 [expr {$north_top - $memory_height}]
if {$gap_y1 - $gap_y0 < $min_gap} {
  error "the gap between the rows is [format %.1f [expr {$gap_y1 - $gap_y0}]] um, below $min_gap um"
}

# Tops sit on the row's top line, so a shorter macro leaves its opening at the core edge.
# A column macro sits on its column's west edge. A band macro stands against the inner
# west column (band) or in the middle of the band (centre), and the band beside it must
# keep the minimum channel.
set boxes [dict create]
foreach {wrapper column row orient} $macro_places {
  set inst [dict get $macros $wrapper]
  lassign [placed_size $inst $orient] width height
  switch -- $column {
    band {
      set x $band_x0
      set channel [expr {$band_width - $width}]
    }
    centre {
      set x [expr {$band_x0 + ($band_width - $width) / 2.0}]
      set channel [expr {($band_width - $width) / 2.0}]
    }
    default {
      set x [lindex $column_x $column]
      set channel $min_channel
    }
  }
  if {$channel < $min_channel} {
    error "$wrapper leaves [format %.1f $channel] um of the band beside it"
  }
  set y [expr {$row eq "north" ? $north_top - $height : $south_top - $height}]
  # DEF places a turned macro by the lower left corner of its outline.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict set boxes $wrapper [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "Macro %-8s %-5s at (%.2f, %.2f) top %.2f" $wrapper $orient $x $y [expr {$y + $height}]]
}
puts [format "Band %.1f um wide from x %.1f, channels %.1f um west and %.1f um east, gap %.1f um" \
  $band_width $band_x0 $west_channel $east_channel [expr {$gap_y1 - $gap_y0}]]

# Rows in the gaps of the columns are cut out before the taps when the settings ask it.
if {!$gap_rows} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($gap_y0 * $dbu) || [$box yMax] > round($gap_y1 * $dbu)} continue
    set origin_x [$box xMin]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set pieces {}
    set start $origin_x
    foreach x $column_x {
      set cut_x0 [expr {round($x * $dbu)}]
      set cut_x1 [expr {round(($x + $column_width) * $dbu)}]
      lappend pieces $start $cut_x0
      set start $cut_x1
    }
    lappend pieces $start [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach {x0 x1} $pieces {
      set sites [expr {($x1 - $x0) / $site_width}]
      if {$sites <= 0} continue
      set x0 [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width}]
      set sites [expr {($x1 - $x0) / $site_width}]
      if {$sites <= 0} continue
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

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

# The gap between the rows is the only east-west way out of the outer columns, so it
# takes no cells there. Neither do the keep-outs outside the macros, which hold taps
# and the ties of the idle ports only.
foreach column $free_gap_columns {
  set x [lindex $column_x $column]
  blockage $x $gap_y0 [expr {$x + $column_width}] $gap_y1
}
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 >= $north_top} {
    blockage $x0 $y1 $x1 $core_y1
  } elseif {$y0 <= $south_y} {
    blockage $x0 $core_y0 $x1 $y0
  }
}
blockage $core_x0 $core_y0 [lindex $column_x 0] $core_y1
blockage [expr {[lindex $column_x 3] + $column_width}] $core_y0 $core_x1 $core_y1

# The east channel reaches the band only through the gaps, so only a strip along the
# port faces of the outer east column takes cells, for their read and write registers.
if {$east_channel_strip > 0} {
  set x0 [expr {[lindex $column_x 2] + $column_width}]
  blockage $x0 $core_y0 [expr {[lindex $column_x 3] - $east_channel_strip}] $core_y1
}

write_stage
