# Worst setup and hold slack of the final layout under one resolved SDC, in a fresh session

# This script runs in OpenROAD, the timer of sign-off, and sources no project file and no
# helper. On the same constraints and parasitics the layout tool's timer read 0.28 ns less
# worst setup slack than sign-off (func at ss_100C_1v60), on an output whose budget counts
# from a reference pin.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(VIEW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The check counts warnings and errors between these two lines.
puts "SDC read begin"
read_sdc $::env(VIEW_SDC)
puts "SDC read end"

# Sign-off times recovery, removal and clock gating checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
