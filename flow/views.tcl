# Hand-off views of a final layout: the timing model of one corner, and the abstract at tt
source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since a view written with several corners loaded takes the
# slow corner's delays.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(VIEW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)

# The timer has no command that undoes set_driving_cell, so the model is written from a
# run-time copy of the corner's resolved functional constraints without those lines. A
# driving cell would be counted into every arc of the model and hide hold at the top.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set undriven $::env(VIEW_OUT).undriven.sdc
set channel [open $undriven w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} { puts $channel $line }
}
close $channel
read_sdc $undriven

read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUT).lib
file delete $undriven

if {$::env(VIEW_CORNER) eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(TOP).lef
}
