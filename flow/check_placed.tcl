# Checks of the placed design: constraints, macros and supplies
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $::env(STAGE_IN)

# The make rule counts warnings and errors between these two lines.
puts "SDC read begin"
read_sdc $::env(SDC)
puts "SDC read end"

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

set faults {}
set report_dir $::env(REPORT_DIR)

# Unconstrained endpoints, unclocked registers, loops and missing delays
# A macro clock pin that the netlist ties to a constant (an idle SRAM port) has no
# clock by design; every other unclocked pin is a fault.
proc tied_macro_pin {name} {
  set pin [get_pins $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} { return 0 }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_cell} { return 1 }
  }
  return 0
}

with_output_to_variable setup_text { check_setup -verbose }
puts $setup_text
set warning ""
set listed {}
foreach line [concat [split $setup_text \n] [list "Warning: end"]] {
  if {[string match Warning:* $line]} {
    if {$warning ne ""} {
      set tied [llength [lmap name $listed { expr {[tied_macro_pin $name] ? $name : [continue]} }]]
      if {[string match "*unclocked register/latch pins*" $warning] && $tied == [llength $listed]} {
        puts "Note: $tied macro clock pins of idle ports are tied low and have no clock"
      } else {
        lappend faults "timing setup: $warning"
      }
    }
    set warning $line
    set listed {}
  } elseif {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}

# Macros: placed, on the manufacturing grid, inside the core and apart from each other
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend faults "macro [$inst getName] is not placed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro [$inst getName] is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
}
# Two macros closer than both their halos leave no room for pin access between them,
# and touching faces short their pins.
set spacing [expr {round(2 * $macro_halo * [$block getDefUnits])}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $spacing} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap or stand closer than two halos"
    }
  }
}

# Legal placement of every cell
if {[catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]} {
  lappend faults "placement: $message"
}

# Supplies: every supply pin on its net, and each net connected as one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ni [list $power_net $ground_net]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}

# Timing at the slow corner
with_output_to_variable timing_text {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_design_area
}
set channel [open $report_dir/timing.rpt w]
puts $channel $timing_text
close $channel

if {[llength $faults]} {
  foreach fault [lrange $faults 0 50] { puts "FAULT: $fault" }
  error "[llength $faults] faults in the placed design"
}
puts "Placed design: no faults"
