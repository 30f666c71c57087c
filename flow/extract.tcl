# Parasitics of one corner from the final DEF, for the hand-off and its read-back

# This script runs in OpenROAD, as sign-off's extraction does. The layout tool's own
# extractor put the median net capacitance of the same DEF 20% away from OpenROAD's with
# the same rules, and sign-off's slacks could not be reproduced from its SPEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(VIEW_SPEF)
