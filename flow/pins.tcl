# Pins from the committed pin table
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Rows of the table
set table_file $::env(PIN_TABLE)
set table [open $table_file]
set rows [dict create]
set header ""
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  if {$header eq ""} {
    set header $line
    if {$header ne "pin,edge,layer,x,y,width,height"} { error "$table_file: header '$header' is not pin,edge,layer,x,y,width,height" }
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7} { error "$table_file: unparsed row '$line'" }
  lassign $fields name edge layer x y width height
  if {[dict exists $rows $name]} { error "$table_file: pin $name has two rows" }
  dict set rows $name [list $edge $layer $x $y $width $height]
}
close $table

# Signal ports against the rows
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] $bterm }
}
set missing {}
dict for {name bterm} $ports {
  if {![dict exists $rows $name]} { lappend missing $name }
}
set unknown {}
dict for {name row} $rows {
  if {![dict exists $ports $name]} { lappend unknown $name }
}
if {[llength $missing] || [llength $unknown]} {
  error "$table_file does not match the netlist: ports without a row {[join $missing]}, rows without a port {[join $unknown]}"
}

# One shape a port, with the status PLACED that the pin placer gave release 1.3's pins
dict for {name bterm} $ports {
  if {[llength [$bterm getBPins]]} { error "port $name has a pin already" }
  lassign [dict get $rows $name] edge layer_name x y width height
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "$table_file: pin $name is on $layer_name, which the technology lacks" }
  set x0 [expr {[$die xMin] + round($x * $dbu)}]
  set y0 [expr {[$die yMin] + round($y * $dbu)}]
  set x1 [expr {$x0 + round($width * $dbu)}]
  set y1 [expr {$y0 + round($height * $dbu)}]
  set on_edge [dict create south [expr {$y0 == [$die yMin]}] west [expr {$x0 == [$die xMin]}] \
    north [expr {$y1 == [$die yMax]}] east [expr {$x1 == [$die xMax]}]]
  if {![dict exists $on_edge $edge] || ![dict get $on_edge $edge]} {
    error "$table_file: pin $name does not touch the $edge edge of the die"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
puts "Pins: [dict size $ports] ports placed from $table_file"

write_stage
