# Drivers and loads at the block edge
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The kit's SRAM views ask 0.04 ns on address and mask pins, the last point of
# every input table of the macro, which no cell meets. The timer takes no limit
# on a pin, so the layout holds every SRAM input but the clocks to 0.20 ns from
# its copy of the views, and a check of the final layout judges it. The rest of
# the design keeps the cell library's own limit.
set_max_transition 1.5 [current_design]
