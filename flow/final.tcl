# Final database, DEF and netlist
source [file join [file dirname [info script]] settings.tcl]
read_built_stage

global_connect
check_placement -verbose
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
foreach net [list $power_net $ground_net] { check_power_grid -net $net }

extract_corners $::env(STAGE_OUT)
report_corners "Final"
report_clock_skew
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(STAGE_OUT).pg.v
