# isonzo, mode func
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/memories.sdc

# Test logic is off in functional mode: clock gates follow their enables and
# the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Scan data is not used while scan enable is low, so the inputs are held.
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl
source $constraints_dir/frontend.sdc
source $constraints_dir/strobe.sdc
source $constraints_dir/packets.sdc
source $constraints_dir/scan_func.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
