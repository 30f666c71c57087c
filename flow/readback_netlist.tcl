# A hand-off netlist read and linked in a fresh session
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }

read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set instances 0
set macros 0
set powered 0
set unpowered 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] isBlock]} { incr macros }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr unpowered } else { incr powered }
  }
}

set name [file tail $::env(VIEW_NETLIST)]
set faults {}
if {$macros != $::env(VIEW_MACROS)} { lappend faults "$macros SRAM macros, not $::env(VIEW_MACROS)" }

# In the netlist for LVS every supply pin must be on a net.
if {$::env(VIEW_SUPPLIES) && ($unpowered || $powered == 0)} { lappend faults "$unpowered of [expr {$powered + $unpowered}] supply pins without a net" }

if {[llength $faults]} {
  puts "FAIL netlist $name: [join $faults {, }]"
} else {
  puts "PASS netlist $name: linked, $instances instances ($macros SRAM macros), [llength [$block getBTerms]] ports, $powered supply pins on a net"
}
