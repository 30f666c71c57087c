# Power grid: met1 rails, met4 straps in the band and channels, met5 straps across the block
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

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Lines of the turned memories' rings. Turned, each short face of a memory has a vssd1
# and a vccd1 stripe on met4 running east-west 3.4 um apart, and the met3 ring lies
# under the met4 obstruction, so only a met5 strap right over a stripe reaches it. A
# regular strap pitch meets at most one of the two, so each line of stripes gets its
# own pair of straps across the block.
set ring_lines [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set supply [dict create vccd1 $power_net vssd1 $ground_net]
    if {![dict exists $supply [$mterm getName]]} continue
    set net [dict get $supply [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "met4"} continue
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $box
        if {[$box dx] <= [$box dy]} continue
        dict set ring_lines [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $net
      }
    }
  }
}

# The pairs come before the core grid, whose regular met5 straps then give way to them.
foreach {low high} [lsort -real [dict keys $ring_lines]] {
  if {$high eq "" || abs($high - $low - 3.4) > 0.01} {
    error "ring stripes at $low and $high um are not a pair"
  }
  set first [expr {[dict get $ring_lines $low] eq $power_net ? "POWER" : "GROUND"}]
  set grid "rings_[string map {. _} $low]"
  define_pdn_grid -name $grid -voltage_domains CORE -pins met5
  add_pdn_stripe -grid $grid -layer met5 -width $strap5_width -spacing [expr {$high - $low - $strap5_width}] \
    -pitch $ring_pair_pitch -number_of_straps 1 -offset [expr {$low - $core_y0}] -starts_with $first
  add_pdn_connect -grid $grid -layers {met4 met5}
  puts [format "Ring straps: %s at %.3f um, %s at %.3f um" [dict get $ring_lines $low] $low [dict get $ring_lines $high] $high]
}

# Core grid. The met4 straps stop at the macros' halos, so they stand in the band and channels only.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 ring stripes take vias from the met5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_stage
