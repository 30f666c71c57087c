# Synthesis of the isonzo top for gatesyn.
# Words: output folder, SDC file, file list of the RTL.

lassign $argv out_dir sdc_file file_list
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE)

# Registers keep their names and polarity, so that the layout and the RTL check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set top $::env(TOP)
set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "+incdir+*" $line]} {
    lappend includes [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $channel
set include_options {}
foreach folder $includes { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options {*}$sources
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# The RTL instantiates its clock gates; no more are inferred.
set_clock_gating -off

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist -flat $out_dir/synth.v

