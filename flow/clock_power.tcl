# Estimate of the clock trees' and gates' power at tt on the workload's gate duties, by
# level and by leaf cell (specification, section Clock power and routed balance). Each
# cell's power comes from the timer with every clock running. A cell below a clock gate
# is then scaled by the gate's duty, the share of cycles in which its enable is high
# (flow/clock_duties.tsv), and a gate's own power is its idle power, with its output
# held, plus the duty's share of the rest. A routed database is extracted; a placed one
# is timed on a global route. This is an estimate beside sign-off's power run, which
# simulates the workload; it judges nothing.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(LIB_TYPICAL)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_MAX) -for_timing
} else {
  set_extraction_rules_file $::env(RCX_MAX)
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set duties [read_duties]

# Tree cells: the core_clk tree by level, pkt_clk's tree builder cells, every gate
set cells {}
set level_of [dict create]
foreach inst [$block getInsts] {
  set level [clock_level $inst]
  if {$level eq "" && [string match clkbuf_* [$inst getName]]} { set level pkt_clk }
  if {$level eq ""} continue
  lappend cells [get_cells [$inst getName]]
  dict set level_of [$inst getName] $level
}
if {[llength $cells] == 0} { error "no clock tree cells" }

proc cell_powers {cells} {
  with_output_to_variable text { report_power -instances $cells -digits 9 }
  set result [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
      dict set result $name [list $internal $switching $leakage $total]
    }
  }
  if {[dict size $result] != [llength $cells]} { error "report_power gave [dict size $result] of [llength $cells] cells" }
  return $result
}
set full [cell_powers $cells]
set gate_pins {}
foreach {name level} $level_of {
  if {$level in {gate "memory gate"}} { lappend gate_pins [get_pins $name/GCLK] }
}
set_power_activity -pins $gate_pins -activity 0 -duty 0
set idle [cell_powers $cells]

set below [gated_cells]
set by_level [dict create]
set by_leaf [dict create]
set by_group [dict create]
dict for {name level} $level_of {
  lassign [dict get $full $name] internal switching leakage total
  if {$level in {gate "memory gate"}} {
    set idle_total [lindex [dict get $idle $name] 3]
    set watts [expr {$idle_total + [gate_duty $duties $name] * ($total - $idle_total)}]
    set kind [expr {$level eq "gate" ? "gate" : "memory gate"}]
  } elseif {[dict exists $below $name]} {
    set share [gate_duty $duties [dict get $below $name]]
    set watts [expr {$total * $share}]
    set internal [expr {$internal * $share}]
    set switching [expr {$switching * $share}]
  } else {
    set watts $total
  }
  set group [expr {$level eq "gate" ? $name : [dict exists $below $name] ? [dict get $below $name] : "(ungated)"}]
  set group [regsub {_[0-9]+$} [string map {\\ ""} $group] ""]
  if {$level eq "pkt_clk"} { set group "(pkt_clk)" }
  dict set by_group $group [expr {([dict exists $by_group $group] ? [dict get $by_group $group] : 0.0) + $watts}]
  if {![dict exists $by_level $level]} { dict set by_level $level [list 0 0.0] }
  lassign [dict get $by_level $level] count sum
  dict set by_level $level [list [incr count] [expr {$sum + $watts}]]
  if {$level eq "leaf"} {
    set cell [get_property [get_cells $name] ref_name]
    if {![dict exists $by_leaf $cell]} { dict set by_leaf $cell [list 0 0.0 0.0 0.0 0.0] }
    lassign [dict get $by_leaf $cell] count sum_internal sum_switching sum_full worst
    set slew [sink_slew [$block findInst $name]]
    dict set by_leaf $cell [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_full + $total}] [expr {max($worst, $slew)}]]
  }
}
set trees 0.0
set gates 0.0
foreach level {trunk pad tap middle gate branch leaf delay trim "memory gate" pkt_clk} {
  if {![dict exists $by_level $level]} continue
  lassign [dict get $by_level $level] count watts
  if {$level in {gate "memory gate"}} { set gates [expr {$gates + $watts}] } else { set trees [expr {$trees + $watts}] }
  puts [format "Clock power: %-12s %5d cells %7.3f mW" $level $count [expr {$watts * 1e3}]]
}
foreach {group watts} [lsort -stride 2 -index 1 -real -decreasing $by_group] {
  puts [format "Clock power: group %-58s %7.3f mW" $group [expr {$watts * 1e3}]]
}
dict for {cell values} $by_leaf {
  lassign $values count internal switching every worst
  puts [format "Clock power: leaves %-26s %4d, on the duties %.3f mW internal and %.3f mW switching; every cycle %.2f uW a leaf; worst register pin %.1f ps at tt" \
    $cell $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$every / $count * 1e6}] [expr {$worst * 1e3}]]
}
if {$routed} {
  set length 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] getLength]
    incr nets
  }
  puts [format "Clock power: clock wire %.1f mm on %d routed clock nets" [expr {$length / double([$block getDefUnits]) / 1000.0}] $nets]
}
puts [format "Clock power: trees %.3f mW, gates %.3f mW, together %.3f mW (estimate at tt on the duties, %s)" \
  [expr {$trees * 1e3}] [expr {$gates * 1e3}] [expr {($trees + $gates) * 1e3}] [expr {$routed ? "extracted" : "global route"}]]
