# Worst transition at every SRAM input pin of a routed layout, at one corner
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(PIN_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(PIN_SPEF)

# Pins by group: port 0 address, mask, data, controls and clock, port 1 address
set groups {addr0 wmask0 din0 csb0 web0 clk0 addr1 csb1 clk1}
set out [open $::env(PIN_REPORT) w]
puts $out "corner,macro,group,pins,worst_pin,worst_ns,driver"
foreach inst [get_cells -hierarchical u_*.u_sram] {
  set macro [get_full_name $inst]
  foreach group $groups {
    set pins [get_pins -quiet $macro/${group}*]
    if {[llength $pins] == 0} continue
    set worst -1.0
    set worst_pin ""
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $worst_pin]] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "none" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts $out [format "%s,%s,%s,%d,%s,%.4f,%s" $::env(PIN_CORNER) $macro $group [llength $pins] $worst_pin $worst $driver_cell]
  }
}
close $out

# Worst setup and hold slack of the paths that end at each macro's inputs
foreach inst [get_cells -hierarchical u_*.u_sram] {
  set macro [get_full_name $inst]
  set pins [get_pins $macro/*]
  set figures {}
  foreach side {max min} {
    set paths [find_timing_paths -to $pins -path_delay $side]
    lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts [format "SRAM slack %s %-15s setup %s ns, hold %s ns" $::env(PIN_CORNER) $macro {*}$figures]
}
