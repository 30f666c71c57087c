# Cells and crossing nets of a rectangle of the placed layout, by unit
source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [lmap value $::env(REGION) { expr {round($value * $dbu)}}] x0 y0 x1 y1

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.(u_[a-z0-9_]+)?} $name -> top inner]} {
    return [expr {$inner ne "" ? "$top.$inner" : $top}]
  }
  return "(top)"
}
proc inside {x y} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Cells and their area inside, by unit
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {![inside $x $y]} continue
  set unit [unit_of [$inst getName]]
  dict incr cells $unit
  set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {$before + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
  puts [format "Region cells %-28s %5d  %8.0f um2" $unit $count [dict get $area $unit]]
}

# Nets with pins both inside and outside, by the unit of their driver and by macro pin
set crossing 0
set kinds [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set in 0
  set out 0
  set driver ""
  set macro_pin 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [$inst getLocation] x y }
    if {[inside $x $y]} { set in 1 } else { set out 1 }
    if {[[$inst getMaster] isBlock]} { set macro_pin 1 }
    if {[$iterm isOutputSignal]} { set driver [unit_of [$inst getName]] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {[inside $x $y]} { set in 1 } else { set out 1 }
  }
  if {!($in && $out)} continue
  incr crossing
  set kind [expr {$macro_pin ? "macro pin, driver $driver" : "logic, driver $driver"}]
  dict incr kinds $kind
}
puts "Region crossing nets: $crossing"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "Region crossing %-44s %5d" $kind $count]
}
