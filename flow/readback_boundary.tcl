# The block by its abstract LEF and the timing model of one corner, under the port budgets
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(TOP)_boundary

set faults {}
set lef_name [file tail $::env(VIEW_LEF)]
set model_name [file tail $::env(VIEW_MODEL)]

# Abstract: the block's master with the size and pins that the wrapper was made from
set master [[ord::get_db] findMaster $::env(TOP)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.3f by %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set channel [open $::env(VIEW_PINS)]
set listed [split [string trim [read $channel]] \n]
close $channel
if {[lsort $lef_pins] ne [lsort $listed]} { lappend faults "the timer's master has other pins than the LEF file" }

# Timing model: one cell of the block's name, with exactly the LEF's signal pins
set cells [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cells] != 1} {
  lappend faults "$model_name holds [llength $cells] cells named $::env(TOP)"
} else {
  set model_pins [lmap pin [get_lib_pins [get_full_name $cells]/*] { get_name $pin }]
  set missing [lmap pin $lef_pins { expr {$pin in $model_pins ? [continue] : $pin} }]
  set extra [lmap pin $model_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  if {[llength $missing]} { lappend faults "LEF pins missing in the model: [lrange $missing 0 4]" }
  if {[llength $extra]} { lappend faults "model pins missing in the LEF: [lrange $extra 0 4]" }
}

# The check counts warnings and errors between these two lines.
puts "SDC read begin"
read_sdc $::env(VIEW_BOUNDARY_SDC)
puts "SDC read end"

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e-3 || abs($hold) > 1e-3} { lappend faults "no path is timed at the boundary" }
report_checks -path_delay min_max -format end -group_path_count 3

if {[llength $faults]} {
  puts "FAIL lef/liberty $lef_name $model_name: [join $faults {; }]"
} else {
  puts [format "PASS lef/liberty %s %s: size %s um, %d signal pins in both, worst slack at the boundary setup %.3f ns, hold %.3f ns" \
    $lef_name $model_name $size [llength $lef_pins] [expr {1e9 * $setup}] [expr {1e9 * $hold}]]
}
