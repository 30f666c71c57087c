# Drivers and loads at the block edge
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM views carry no transition limit on address and mask pins, so the
# whole design is held to the cell library's own limit.
set_max_transition 1.5 [current_design]
