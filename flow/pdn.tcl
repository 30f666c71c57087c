# Power grid: met1 rails, met4 straps in the channels, met5 straps across the block
source [file join [file dirname [info script]] settings.tcl]
read_stage

# Supply connections, SRAMs included
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid. The met4 straps stop at the macros' halos, so they stand in the channels only.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their vccd1 and vssd1 rings on met4 take vias from the met5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_stage
