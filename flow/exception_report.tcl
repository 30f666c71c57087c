# Endpoints that each path exception of the constraints covers, in both modes
source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# The exceptions as the constraints write them; each bounds max and frees hold on the same paths
set exceptions {
  "crossings: synchronizer inputs" {-to {*stage1_q*/D}} pins
  "crossings: command words to core_clk" {-from {*u_command_fifo.storage*} -to core_clk} cells
  "crossings: report words to pkt_clk" {-from {*u_report_fifo.storage*} -to pkt_clk} cells
  "resets: reset ports" {-from {core_rst_n pkt_rst_n}} ports
}
foreach {label spec kind} $exceptions {
  set arguments {}
  dict for {key pattern} $spec {
    if {$key eq "-to" && $kind eq "pins"} {
      lappend arguments -to [get_pins $pattern]
    } elseif {$key eq "-to"} {
      lappend arguments -to [get_clocks $pattern]
    } elseif {$kind eq "ports"} {
      lappend arguments -from [get_ports $pattern]
    } else {
      lappend arguments -from [get_cells $pattern]
    }
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [dict create]
  set groups [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set endpoints $endpoint 1
    regsub {\[[0-9]+\]} [lindex [split $endpoint /] end] {} pin
    regsub {^(u_[a-z0-9_]+(\.u_[a-z0-9_]+)?).*} $endpoint {\1} unit
    dict incr groups "$unit $pin"
  }
  puts [format "Exception %-40s %s: %5d endpoints" $label $::env(REPORT_MODE) [dict size $endpoints]]
  dict for {group count} $groups {
    puts [format "Exception %-40s %s:     %5d at %s" $label $::env(REPORT_MODE) $count $group]
  }
}
