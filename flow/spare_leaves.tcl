# Clock insertion delay and skew at the leaves that took spare flops, at ss with extracted wires
source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $::env(RCX_MAX) -for_timing

set leaves {}
set channel [open $::env(SPARE_LEAVES)]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 2} { error "cannot read '$line' in $::env(SPARE_LEAVES)" }
  if {[lsearch -exact $leaves [lindex $line 1]] < 0} { lappend leaves [lindex $line 1] }
}
close $channel

foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if {$net eq ""} { error "no leaf net $leaf" }
  set base {}
  set spare {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "no arrival at [get_full_name $pin]" }
    if {[string match spare_* [get_full_name $pin]]} { lappend spare $value } else { lappend base $value }
  }
  set all [concat $base $spare]
  puts [format "Leaf %-28s %2d base sinks %.3f to %.3f ns, %d spare sinks%s, spread %.3f ns" $leaf [llength $base] \
    [tcl::mathfunc::min {*}$base] [tcl::mathfunc::max {*}$base] [llength $spare] \
    [expr {[llength $spare] ? [format " %.3f to %.3f ns" [tcl::mathfunc::min {*}$spare] [tcl::mathfunc::max {*}$spare]] : ""}] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
report_clock_skew
