# Enable paths of every clock gate, read paths of every memory and hold into the memory
# pins, at one corner a run (GATE_CORNER slow or fast), on the final DEF's extracted wires.
# The clock tree check holds the memories' clock pins against their flops.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
if {$::env(GATE_CORNER) eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  set rules $::env(RCX_MAX)
} else {
  read_liberty $::env(LIB_FAST)
  set rules $::env(RCX_MIN)
}
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set unit 1.0
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]
if {[llength $gates] == 0} { error "no clock gate" }
set worst_setup 1e9
set worst_hold 1e9
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set setup [worst max -to $pin]
  set hold [worst min -to $pin]
  if {$setup eq "" || $hold eq ""} { error "no enable path timed at $name" }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "Gate %-52s enable setup %7.3f ns, hold %7.3f ns" $name [expr {$setup * $unit}] [expr {$hold * $unit}]]
}
puts [format "Gates %d, worst enable setup %.3f ns, worst enable hold %.3f ns, %s corner" \
  [llength $gates] [expr {$worst_setup * $unit}] [expr {$worst_hold * $unit}] $::env(GATE_CORNER)]

foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $macro]
  set read [worst max -from [get_pins $name/dout*]]
  set hold [worst min -to [get_pins -quiet [list $name/addr* $name/din* $name/csb* $name/web* $name/wmask*]]]
  if {$read eq "" || $hold eq ""} { error "no read or input path timed at $name" }
  puts [format "Memory %-16s read path setup %7.3f ns, input hold %7.3f ns" \
    [regsub {[./]u_sram$} $name ""] [expr {$read * $unit}] [expr {$hold * $unit}]]
}
