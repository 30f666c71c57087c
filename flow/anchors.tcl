# Registers at the pins they serve, placed before global placement and held there
# through it: the read registers of each memory wrapper beside the macro pin that
# feeds them, and the front-end output registers beside their ports.

# Location in um of the point $depth um outside the macro's outline, in front of the pin.
proc anchor_point {macro_box pin_box depth} {
  lassign $macro_box mx0 my0 mx1 my1
  lassign $pin_box px0 py0 px1 py1
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  # the face that the pin is nearest to
  set faces [list [expr {$x - $mx0}] west [expr {$mx1 - $x}] east [expr {$y - $my0}] south [expr {$my1 - $y}] north]
  set face [lindex [lsort -real -stride 2 -index 0 $faces] 1]
  switch $face {
    west  { set x [expr {$mx0 - $depth}] }
    east  { set x [expr {$mx1 + $depth}] }
    south { set y [expr {$my0 - $depth}] }
    north { set y [expr {$my1 + $depth}] }
  }
  list $x $y
}

proc um_box {box dbu} {
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Each read register goes in front of the macro pin on its data input, each front-end
# register in front of its port.
proc anchor_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set anchored {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set target ""
    if {[regexp {^(u_[a-z0-9]+)\.rdata[01]\[\d+\]} $name -> wrapper] && [lsearch -exact $::anchor_wrappers $wrapper] >= 0} {
      # the macro pin on the register's data input
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} {
            set macro [$other getInst]
            set target [anchor_point [um_box [$macro getBBox] $dbu] [um_box [$other getBBox] $dbu] $::anchor_depth]
            break
          }
        }
        if {$target ne ""} break
      }
    } elseif {[regexp {^u_acq_ctrl\.(fe_freq_word\[\d+\]|fe_freq_load)} $name -> port]} {
      # the port that the register drives, through the port buffer
      set bterm [$block findBTerm $port]
      if {$bterm ne "NULL"} {
        set box [um_box [$bterm getBBox] $dbu]
        lassign $box px0 py0 px1 py1
        set target [list [expr {($px0 + $px1) / 2.0}] [expr {$py1 + $::anchor_port_depth}]]
      }
    }
    if {$target eq ""} continue
    lassign $target x y
    $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  puts "Anchored [llength $anchored] registers at their pins"
  return $anchored
}

proc release_anchors {anchored} {
  foreach inst $anchored { $inst setPlacementStatus PLACED }
}
