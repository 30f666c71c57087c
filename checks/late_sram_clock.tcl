# Bad input for the clock tree check: u_bins0 clocked late through a chain of delay cells
source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_db $::env(STAGE_IN)

# Filler cells make way for the delay cells.
remove_fillers

# The memory clock nets are kept from the repairs.
set clock_net [[[[ord::get_db_block] findInst u_bins0.u_sram] findITerm clk0] getNet]
$clock_net setDoNotTouch 0
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins u_bins0.u_sram/clk0] \
    -buffer_name late_sram_clock_$stage -net_name late_sram_clock_$stage
}
detailed_placement

write_db $::env(STAGE_OUT).odb
