# Bad input for the clock tree check: u_bins0 clocked from a tap of the trunk, well
# ahead of the flops that capture its read data
source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set pin [[$block findInst u_bins0.u_sram] findITerm clk0]
set tap ""
foreach inst [$block getInsts] {
  if {[string match ctree_tap_* [$inst getName]]} { set tap $inst; break }
}
if {$tap eq ""} { error "no tap of the core_clk trunk" }
# Both nets are kept from the repairs.
[$pin getNet] setDoNotTouch 0
[[$tap findITerm A] getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$tap findITerm A] getNet]

write_db $::env(STAGE_OUT).odb
