# Antenna repair in metal alone: a free spare diode joins each net that breaks a rule,
# next to the sink that the checker names, and the net is routed again on met1 to met4.
source [file join [file dirname [info script]] settings.tcl]
source $::env(ROUTE_HOOKS)
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set block [ord::get_db_block]

# Free diodes: spare diodes whose pin is open
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *__diode_* [[$inst getMaster] getName]] &&
      [[$inst findITerm DIODE] getNet] eq "NULL"} {
    lappend diodes $inst
  }
}

set channel [open $::env(STAGE_IN_SINKS)]
set sinks [split [string trim [read $channel]] \n]
close $channel
set repaired [dict create]
global_route -start_incremental
foreach line $sinks {
  if {$line eq ""} continue
  if {[llength $line] != 2} { error "cannot read '$line' in $::env(STAGE_IN_SINKS)" }
  lassign $line net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  if {[dict exists $repaired $net_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "no pin $pin_name" }
  set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$sink getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach diode $diodes {
    if {[[$diode findITerm DIODE] getNet] ne "NULL"} continue
    set dbox [$diode getBBox]
    set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $diode
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare diode for $net_name" }
  [$best findITerm DIODE] connect $net
  dict set repaired $net_name [list [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
  puts [format "Antenna: %s at %s takes %s, %.1f um away" $net_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Antenna: [dict size $repaired] nets take a spare diode"
global_route -end_incremental
if {[dict size $repaired]} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    {*}$metal_only_route_options -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
}
global_connect
check_placement -verbose
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUT).final.drc.rpt

extract_corners $::env(STAGE_OUT)
report_corners "Antenna repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(STAGE_OUT).pg.v
