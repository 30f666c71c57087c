# Nets across the edges of the crowded areas of the floorplan, against the routing
# tracks that cross those edges: the east column, H2 of the middle column and H1
# at u_bins4. Reads a placed or routed DEF (DEF) and prints one line an area.
#
# A net crosses when it has pins both inside and outside the area. Tracks are
# counted on the preferred direction of each signal layer that crosses a side, met1
# to met4, where the side lies inside the core and no macro lies at the crossing; the
# met1 count is cut by the global router's layer adjustment. Power straps and rails
# are not taken off, so the count is an upper bound of what the router sees.
source [file join [file dirname [info script]] settings.tcl]
foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A track crosses a side unless a macro lies on it within a micrometre on either side.
proc covered {x y} {
  set reach [[ord::get_db_block] getDefUnits]
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} { return 1 }
  }
  return 0
}

# Area rectangles, from the macros: lower left and upper right corner in um
proc macro_of {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${wrapper}\[./\]u_sram\$" [$inst getName]]} { return [$inst getBBox] }
  }
  error "no macro in $wrapper"
}
set bins0 [macro_of u_bins0]
set bins1 [macro_of u_bins1]
set bins2 [macro_of u_bins2]
set bins3 [macro_of u_bins3]
set bins4 [macro_of u_bins4]
set areas [list \
  east_column [list [$bins4 xMin] [$bins4 yMax] [lindex $core_box 2] [lindex $core_box 3]] \
  h2_middle [list [$bins2 xMin] [$bins2 yMin] [$bins0 xMax] [$bins0 yMin]] \
  h1_bins4 [list [$bins4 xMin] [$bins4 yMax] [lindex $core_box 2] [$bins3 yMin]]]

proc tracks_across {x0 y0 x1 y1} {
  set total 0.0
  foreach layer_name {met1 met2 met3 met4} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set direction [$layer getDirection]
    set adjustment 0.0
    foreach {name value} $::layer_adjustment { if {$name eq $layer_name} { set adjustment $value } }
    set count 0
    if {$direction eq "HORIZONTAL"} {
      # crosses the west and east sides
      set lines [$grid getGridY]
      foreach x [list $x0 $x1] {
        if {$x <= [lindex $::core_box 0] || $x >= [lindex $::core_box 2]} continue
        foreach y $lines {
          if {$y > $y0 && $y < $y1 && ![covered $x $y]} { incr count }
        }
      }
    } else {
      set lines [$grid getGridX]
      foreach y [list $y0 $y1] {
        if {$y <= [lindex $::core_box 1] || $y >= [lindex $::core_box 3]} continue
        foreach x $lines {
          if {$x > $x0 && $x < $x1 && ![covered $x $y]} { incr count }
        }
      }
    }
    set total [expr {$total + $count * (1.0 - $adjustment)}]
  }
  return [expr {round($total)}]
}

foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set sig [$net getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    set in 0
    set out 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set in 1 } else { set out 1 }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set in 1 } else { set out 1 }
    }
    if {$in && $out} { incr crossing }
  }
  puts [format "Edge %-12s (%.1f, %.1f) (%.1f, %.1f) nets %5d tracks %5d" $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $crossing [tracks_across $x0 $y0 $x1 $y1]]
}
