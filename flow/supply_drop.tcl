# Supply check and static drop of a placed floorplan, before routing: every supply net
# connected as one grid, then its drop fed from the met5 straps, with 6 mW in each
# macro and the cells at the default activity. A report for the run records, not a
# sign-off figure, which needs the routed layout and the workload's activity.
source [file join [file dirname [info script]] settings.tcl]
read_stage
estimate_parasitics -placement

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
  analyze_power_grid -net $net -source_type STRAPS
}
