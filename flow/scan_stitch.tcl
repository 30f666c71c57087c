# Scan stitching by location: chain 7 holds the pkt_clk flops, chains 0 to 6 the core_clk flops
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Flops reached from a clock port through buffers, inverters and clock gates
proc clock_domain {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set flops {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      if {![regexp {__(clk)?(buf|inv|dlygate|sdlclkp|dlclkp)} [$master getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Down the west half of the group and up the east half, so that both ends lie north.
proc chain_order {flops} {
  set located [lmap inst $flops { concat [centre $inst] [list $inst] }]
  set located [lsort -integer -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $located $half end]]
  lmap entry [concat $west $east] { lindex $entry 2 }
}

# A synchronizer's first stage feeds its second stage and nothing else, so it never ends a chain.
proc away_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "a chain of synchronizer first stages alone" }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc port_buffer {name input_net output_net near} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
  list $x $y
}

# Domains
set core_flops [clock_domain core_clk]
set packet_flops [clock_domain pkt_clk]
set all_flops [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
if {[llength $core_flops] + [llength $packet_flops] != [llength $all_flops]} {
  error "[llength $all_flops] scan flops, but [llength $core_flops] on core_clk and [llength $packet_flops] on pkt_clk"
}

# Core flops: split by x into equal groups, one a chain
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops { concat [centre $inst] [list $inst] }]] { lindex $entry 2 }]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $by_x $first $last]]
}
lappend chains [chain_order $packet_flops]

set report [open $::env(STAGE_OUT).chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [away_from_end [lindex $chains $chain]]

  # scan_in to the first flop through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set shift_net [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  port_buffer "scan_in_buffer\[$chain\]" $in_net $shift_net [port_location $in_port]

  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $shift_net
    set shift_net [[$flop findITerm Q] getNet]
  }

  # Last flop to scan_out through a port buffer, in place of the tie that the RTL gives it
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    if {[llength [$out_net getBTerms]] == 1} {
      foreach iterm [$out_net getITerms] { $iterm disconnect }
    } else {
      $out_port disconnect
      set out_net NULL
    }
  }
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_port\[$chain\]"]
    $out_port connect $out_net
  }
  port_buffer "scan_out_buffer\[$chain\]" $shift_net $out_net [port_location $out_port]

  set clock [expr {$chain == $scan_packet_chain ? "pkt_clk" : "core_clk"}]
  puts $report "chain $chain clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts [format "Scan chain %d: %-8s %5d flops" $chain $clock [llength $flops]]
}
close $report

# Ties left with nothing to drive
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

write_stage
