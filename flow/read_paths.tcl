# Placed setup slack at the slow corner and the worst read path of each memory, for
# the run records. Reads a stage database (STAGE_IN) with the functional constraints.
source [file join [file dirname [info script]] settings.tcl]
read_stage
estimate_parasitics -placement

puts [format "Placed setup worst slack %.3f ns, TNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  set outputs [get_pins -quiet "$inst/dout*"]
  if {[llength $outputs] == 0} { error "no read pins on $inst" }
  with_output_to_variable text { report_checks -from $outputs -path_delay max -format end }
  if {![regexp {(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(?(MET|VIOLATED)} $text -> endpoint required arrival slack]} {
    error "no read path found from $inst"
  }
  puts [format "Read path %-16s slack %7.3f ns to %s" [regsub {[./]u_sram$} $inst ""] $slack $endpoint]
}
