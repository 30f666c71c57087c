# Floorplan: die, core and rows from the scanned cell area
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Standard-cell area after the scan swap, with the flops counted as their scan twins
proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master_name -> kind]} {
    return sky130_fd_sc_hd__s$kind
  }
  return ""
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps stand in every row at twice the tap distance, so they add a fixed share of the row area.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_share [expr {$tap_area / (2.0 * $tap_distance * $row_height)}]

set logic_area [expr {$cell_area / ($target_utilization - $tap_share)}]
set core_target [expr {$macro_area + $logic_area}]
set core_width [expr {sqrt($core_target * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]

# Smallest core that holds the macro grid with its keep-outs and channels
set wide [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set fft [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set wide_width [expr {[$wide getWidth] / double($dbu)}]
set wide_height [expr {[$wide getHeight] / double($dbu)}]
set fft_height [expr {[$fft getHeight] / double($dbu)}]
set grid_width [expr {2 * $macro_edge_keepout + 3 * $wide_width + 2 * $min_channel}]
set row0_height [expr {max($macro_edge_keepout + $wide_height, $fft_south_channel + $fft_height)}]
set grid_height [expr {$row0_height + 2 * $wide_height + 2 * $min_channel + $macro_edge_keepout + 2 * $macro_top_pitch}]
if {$core_width < $grid_width || $core_height < $grid_height} {
  puts "Floorplan: the macro grid needs more than [format %.0f $core_width] x [format %.0f $core_height] um, so the core is grown and utilization falls below target"
  set core_width [expr {max($core_width, $grid_width, $grid_height * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
}

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The released outline stands once the netlist changes, so that the macro grid, the pins
# and the power grid stay where they were signed off.
if {[llength $released_core] == 2} {
  puts [format "Floorplan: the released core %.2f x %.2f um stands for %.2f x %.2f um from this netlist" \
    {*}$released_core $core_width $core_height]
  lassign $released_core core_width core_height
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach layer {li1 met1 met2 met3 met4 met5} { make_tracks $layer }

set core_area [expr {$core_width * $core_height}]
set expected [expr {($cell_area + $tap_share * ($core_area - $macro_area)) / ($core_area - $macro_area)}]
puts [format "Floorplan: %d flops, scanned cell area %.0f um2, macro area %.0f um2" $flops $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "Floorplan: expected utilization with taps %.1f%% of core less macros" [expr {100 * $expected}]]

write_stage
