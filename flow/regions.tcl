# Placement regions of the floorplan plan, found by the unit hierarchy
#
# The placer keeps cells of no region out of every region, so a unit left free can
# use only the space that no region covers.

# The channel grid from the macros: x edges of the columns and V1, V2; y edges of the
# rows and H1, H2. Returns a dict of named coordinates in um.
proc region_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set grid [dict create \
    x0 [expr {[$core xMin] / double($dbu)}] y0 [expr {[$core yMin] / double($dbu)}] \
    x1 [expr {[$core xMax] / double($dbu)}] y1 [expr {[$core yMax] / double($dbu)}]]
  lassign [macro_box u_cap0] cap0_x0 cap0_y0 cap0_x1 cap0_y1
  lassign [macro_box u_cap1] cap1_x0 cap1_y0 cap1_x1 cap1_y1
  lassign [macro_box u_bins0] bins0_x0 bins0_y0 bins0_x1 bins0_y1
  lassign [macro_box u_bins1] bins1_x0 bins1_y0 bins1_x1 bins1_y1
  lassign [macro_box u_fft] fft_x0 fft_y0 fft_x1 fft_y1
  lassign [macro_box u_comb] comb_x0 comb_y0 comb_x1 comb_y1
  dict set grid v1_x0 $cap0_x1
  dict set grid v1_x1 $bins0_x0
  dict set grid v2_x0 $bins0_x1
  dict set grid v2_x1 $bins1_x0
  dict set grid fft_x1 $fft_x1
  dict set grid fft_y0 $fft_y0
  dict set grid h1_y0 [expr {max($comb_y1, $fft_y1)}]
  dict set grid h1_y1 $cap1_y0
  dict set grid h2_y0 $cap1_y1
  dict set grid h2_y1 $cap0_y0
  return $grid
}

# Rectangles of a region from its description in $::region_boxes: each rectangle is
# four words, each a grid name, or a grid name plus or minus a number of um.
proc region_value {grid word} {
  if {[regexp {^([a-z0-9_]+)([+-][0-9.]+)?$} $word -> name offset]} {
    if {![dict exists $grid $name]} { error "region: unknown grid name $name" }
    return [expr {[dict get $grid $name] + ($offset eq "" ? 0 : $offset)}]
  }
  error "region: cannot read $word"
}

# Cells of the units. A cell whose name begins with u_ (registers, clock gates and the
# other cells that synthesis names) takes the first pattern of $::region_units that it
# matches. The gates that synthesis left unnamed, the port buffers and the top's few
# registers are then reached breadth first from the named cells, through the nets
# that feed them and that they drive, and each takes the unit of the nearest named
# cell, so that it sits beside the logic that it serves. Nets of more pins than
# $::region_fanout_limit (enables, resets, scan enable) are not followed. Returns
# a dict of instance name to the index of its pattern.
proc region_members {block} {
  set label [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {![string match u_* $name]} continue
    set plain [string map {\\ ""} $name]
    set index 0
    foreach {pattern region} $::region_units {
      if {[string match $pattern $plain]} {
        dict set label $name $index
        break
      }
      incr index
    }
  }
  # Regions of $::region_named_only hold their named cells alone.
  set frontier {}
  dict for {name index} $label {
    if {[lindex $::region_units [expr {2 * $index + 1}]] ni $::region_named_only} { lappend frontier $name }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      set index [dict get $label $name]
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set sig [$net getSigType]
        if {$sig eq "CLOCK" || $sig eq "POWER" || $sig eq "GROUND"} continue
        if {[llength [$net getITerms]] > $::region_fanout_limit} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
          if {$other eq $iterm} continue
          # towards the driver of an input, towards the loads of an output
          if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set peer [$other getInst]
          set peer_name [$peer getName]
          if {[string match u_* $peer_name] || [dict exists $label $peer_name]} continue
          if {[[$peer getMaster] getType] ne "CORE"} continue
          dict set label $peer_name $index
          lappend next $peer_name
        }
      }
    }
    set frontier $next
  }
  return $label
}

proc build_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [region_grid]

  set label [region_members $block]
  set ::region_label $label
  set unit_area [dict create]
  set unit_count [dict create]
  set area [dict create]
  set count [dict create]
  foreach {name index} $label {
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set region [lindex $::region_units [expr {2 * $index + 1}]]
    dict incr unit_count $index
    dict incr count $region
    dict set unit_area $index [expr {([dict exists $unit_area $index] ? [dict get $unit_area $index] : 0.0) + $cell_area}]
    dict set area $region [expr {([dict exists $area $region] ? [dict get $area $region] : 0.0) + $cell_area}]
  }
  for {set index 0} {$index < [llength $::region_units] / 2} {incr index} {
    lassign [lrange $::region_units [expr {2 * $index}] [expr {2 * $index + 1}]] pattern region
    set cells [expr {[dict exists $unit_count $index] ? [dict get $unit_count $index] : 0}]
    set used [expr {[dict exists $unit_area $index] ? [dict get $unit_area $index] : 0.0}]
    puts [format "Region unit %-28s %-8s %6d cells %9.0f um2" $pattern $region $cells $used]
  }

  set ::region_groups [dict create]
  set ::region_rects [dict create]
  foreach {region boxes} $::region_boxes {
    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType $::region_type
    set room 0.0
    foreach {bx0 by0 bx1 by1} $boxes {
      set x0 [region_value $grid $bx0]
      set y0 [region_value $grid $by0]
      set x1 [region_value $grid $bx1]
      set y1 [region_value $grid $by1]
      odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
      dict lappend ::region_rects $region [list $x0 $y0 $x1 $y1]
      puts [format "Region %-8s box (%.1f, %.1f) (%.1f, %.1f)" $region $x0 $y0 $x1 $y1]
    }
    dict set ::region_groups $region [odb::dbGroup_create $db_region $region]
    set cells [expr {[dict exists $count $region] ? [dict get $count $region] : 0}]
    set used [expr {[dict exists $area $region] ? [dict get $area $region] : 0.0}]
    puts [format "Region %-8s %6d cells %9.0f um2 in %9.0f um2 (%.0f%% with scan, before taps and repair)" \
      $region $cells $used $room [expr {100.0 * $used / $room}]]
  }
  set free 0
  set free_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set region [expr {[dict exists $label $name] ? [lindex $::region_units [expr {2 * [dict get $label $name] + 1}]] : "free"}]
    if {$region eq "free"} {
      incr free
      set free_area [expr {$free_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    if {![dict exists $::region_groups $region]} { error "region: no boxes for $region" }
    [dict get $::region_groups $region] addInst $inst
  }
  puts [format "Region free    %6d cells %9.0f um2" $free $free_area]
}

# The regions hold through global placement. Repair and clock buffers join no group,
# and the placer keeps cells of no group out of every region, so the regions are taken
# away at the end of the stage, and the buffers that timing-driven placement added are
# first moved to the middle of the pins that they connect. $before lists the cells
# that were there before placement.
proc release_regions {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach name $before { dict set known $name 1 }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] > $::region_fanout_limit} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$pins == 0} continue
    $inst setLocation [expr {round($sum_x / $pins)}] [expr {round($sum_y / $pins)}]
    incr moved
  }
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
  puts "Released $released regions; moved $moved cells that placement added to the middle of their pins"
}

# The plan's regions without building them: each unit's cells and each region's
# rectangles, for report_region_share on a placement made without regions.
proc region_plan {} {
  set block [ord::get_db_block]
  set grid [region_grid]
  set ::region_label [region_members $block]
  set ::region_rects [dict create]
  foreach {region boxes} $::region_boxes {
    foreach {bx0 by0 bx1 by1} $boxes {
      dict lappend ::region_rects $region [list [region_value $grid $bx0] [region_value $grid $by0] \
        [region_value $grid $bx1] [region_value $grid $by1]]
    }
  }
}

# How far the placement follows the plan once the regions are gone: for each region,
# the share of its cells' area that lies inside its boxes, judged by each cell's centre.
proc report_region_share {{title placed}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inside [dict create]
  set total [dict create]
  dict for {name index} $::region_label {
    set region [lindex $::region_units [expr {2 * $index + 1}]]
    if {![dict exists $::region_rects $region]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    dict set total $region [expr {([dict exists $total $region] ? [dict get $total $region] : 0.0) + $area}]
    foreach rect [dict get $::region_rects $region] {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict set inside $region [expr {([dict exists $inside $region] ? [dict get $inside $region] : 0.0) + $area}]
        break
      }
    }
  }
  dict for {region area} $total {
    set held [expr {[dict exists $inside $region] ? [dict get $inside $region] : 0.0}]
    puts [format "Region share, %s: %-10s %9.0f of %9.0f um2 inside (%.1f%%)" $title $region $held $area [expr {100.0 * $held / $area}]]
  }
}
