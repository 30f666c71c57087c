# Hand-off views of a final layout: abstract LEF, and the timing view of one corner
source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since a view written with several corners loaded takes the
# slow corner's delays.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(VIEW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC)

extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(VIEW_OUT).spef
read_spef $::env(VIEW_OUT).spef

write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUT).lib

if {$::env(VIEW_CORNER) eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(TOP).lef
}
