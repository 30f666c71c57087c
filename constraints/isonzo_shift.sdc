# isonzo, mode shift
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/memories.sdc

# Test mode opens every clock gate and bypasses the reset synchronizers, so
# the tester controls clocks and resets directly during shift.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source $constraints_dir/scan.sdc
source $constraints_dir/frontend.sdc
source $constraints_dir/strobe.sdc
source $constraints_dir/packets.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
