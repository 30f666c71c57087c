# Global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage

set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Port buffers keep the outside load off the logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The tie cell breaks a poly rule beside some cells unless it has a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

# The storage of the packet FIFOs packs so tightly that its read multiplexers
# overflowed H2 west of V1 in global routing, so its flops get room on both sides.
set fifo_flops [get_cells {u_pkt_if.u_report_fifo.storage* u_pkt_if.u_command_fifo.storage*}]
set_placement_padding -instances $fifo_flops -left $fifo_padding -right $fifo_padding

# Registers held at their pins through global placement
set anchored {}
if {$anchor_registers} {
  source [file join [file dirname [info script]] anchors.tcl]
  set anchored [anchor_cells]
}

# Placement by the regions of the floorplan plan (flow/regions.tcl), or flat.
if {$placement_regions} {
  source [file join [file dirname [info script]] regions.tcl]
  build_regions
  set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  if {$region_mode eq "guide"} {
    # Regions as guides: the first placement, by wire length alone, keeps each unit
    # inside its region; the spreading then starts from there with the regions gone.
    global_placement -skip_nesterov_place -random_seed $place_seed -density $place_density
    report_region_share "first step"
    release_regions $before
    global_placement -skip_initial_place -timing_driven -random_seed $place_seed -density $place_density
  } else {
    global_placement -timing_driven -random_seed $place_seed {*}$region_place_options -density $place_density
    release_regions $before

    # With a relief density, placement goes on from these places once the regions are
    # gone and spreads only what lies above it, so that cells drawn against a region's
    # border do not stay piled there.
    if {$region_relief_density > 0} {
      global_placement -incremental -timing_driven -random_seed $place_seed {*}$region_place_options -density $region_relief_density
    }
  }
  report_region_share
} else {
  global_placement -timing_driven -random_seed $place_seed -density $place_density

  # The plan's regions are not given to the placer here; the share of each that the
  # placement holds is reported all the same.
  source [file join [file dirname [info script]] regions.tcl]
  region_plan
  report_region_share
}
if {$anchor_registers} { release_anchors $anchored }

write_stage
