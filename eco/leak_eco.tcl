# Leaky bin update on the routed base database
source [file join [file dirname [info script]] .. flow settings.tcl]
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]

proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no register $name in the base database" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the base database" }
  return $net
}

# Every net whose pins change loses its wires before the router runs again.
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

set added {}
proc add_cell {master name connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master" }
  # The reset tree's nets are held against repair, so a new flop joins its model's
  # leaf with the hold lifted for the connection.
  foreach {pin net} $connections {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  touch $net
  return $net
}

# Loads of a net, its drivers left out
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc move_loads {from to keep} {
  foreach iterm [loads $from] {
    if {[lsearch -exact $keep [$iterm getInst]] >= 0} continue
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Fillers come out, and every cell of the base is held in place.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] base cells locked"

global_route -start_incremental

#----------------------------------------------------------------------------
# Leak registers
#----------------------------------------------------------------------------

# Each new register copies the cell, clock leaf, reset and enable of its neighbour in
# the same configuration word, and is placed beside it.
set new_flops {}

proc enable_mux {model} {
  set driver [[pin_net $model D] getFirstOutput]
  if {$driver eq "NULL"} { error "[$model getName]/D has no driver" }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![string match *__a22o_* $master] || [[$gate findITerm A2] getNet] ne [pin_net $model Q]} {
    error "[$model getName]/D is not the a22o hold mux of its enable ($master)"
  }
  list [pin_net $gate A1] [pin_net $gate B1] $master
}

# A flop on the model's clock leaf, scan enable and reset, placed beside it, of the
# model's cell unless another is named. Its output net takes the register's name
# without the synthesis suffix.
proc copy_flop {name model connections {master ""}} {
  set q [new_net [regsub {\$_[A-Z0-9_]+$} $name ""]]
  set pins [list CLK [pin_net $model CLK] SCE [pin_net $model SCE] Q $q]
  if {[$model findITerm RESET_B] ne "NULL"} { lappend pins RESET_B [pin_net $model RESET_B] }
  if {$master eq ""} { set master [[$model getMaster] getName] }
  set flop [add_cell $master $name [concat $pins $connections]]
  place_near $flop {*}[centre $model]
  lappend ::new_flops $flop
  return $q
}

proc leak_register {name model data} {
  if {[$model findITerm DE] ne "NULL"} {
    return [copy_flop $name $model [list D $data DE [pin_net $model DE]]]
  }
  lassign [enable_mux $model] hold load mux_master
  set d [new_net "${name}_next"]
  set q [copy_flop $name $model [list D $d]]
  set mux [add_cell $mux_master "${name}_hold" [list A1 $hold A2 $q B1 $load B2 $data X $d]]
  place_near $mux {*}[centre $model]
  return $q
}

set payload_model [flop {u_pkt_if.u_decoder.payload_scale_shift\[0\]$_DFFE_PP_}]
set config_model [flop {u_pkt_if.u_decoder.cfg_scale_shift\[0\]$_DFFE_PP0P_}]
set working_model [flop {u_acq_ctrl.scale_shift\[0\]$_DFFE_PP0P_}]

set leak {}
foreach k {0 1} {
  # payload word 1 bits 9:8 reach payload0 too, so its D nets are the FIFO's data bits
  set fifo_bit [pin_net [flop "u_pkt_if.u_decoder.payload0\\\[[expr {8 + $k}]\\\]\$_DFFE_PP_"] D]
  set payload [leak_register "u_pkt_if.u_decoder.payload_leak\\\[$k\\\]\$_DFFE_PP_" $payload_model $fifo_bit]
  set config [leak_register "u_pkt_if.u_decoder.cfg_leak\\\[$k\\\]\$_DFFE_PP0P_" $config_model $payload]
  lappend leak [leak_register "u_acq_ctrl.leak\\\[$k\\\]\$_DFFE_PP0P_" $working_model $config]
}
lassign $leak leak0 leak1
set scan_groups {}
foreach offset {0 1 2} {
  lappend scan_groups [list [lindex $new_flops $offset] [lindex $new_flops [expr {$offset + 3}]]]
}

#----------------------------------------------------------------------------
# Leak share and subtraction on the kept value
#----------------------------------------------------------------------------

# The nets of kept_energy come from the netlist by simulation: a true net carries the
# bit, a false net its complement.
set channel [open $::env(KEPT_NETS)]
set kept_found [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line word bit polarity name
  if {$word ne "kept" || $polarity ni {true false}} { error "cannot read '$line' in $::env(KEPT_NETS)" }
  dict lappend kept_found $bit,$polarity [net_named $name]
}
close $channel
for {set k 0} {$k < 6} {incr k} {
  if {![dict exists $kept_found $k,true] && ![dict exists $kept_found $k,false]} { error "no net of kept_energy\[$k\]" }
}

# A gate of the kit and its new output net; the last word names the output pin.
proc gate {master name connections} {
  set out [new_net $name]
  add_cell sky130_fd_sc_hd__$master "${name}_gate" [concat [lrange $connections 0 end-1] [list [lindex $connections end] $out]]
  return $out
}

# A kept bit in the polarity asked for, through an inverter where the base has only the other
proc kept {k polarity} {
  if {[dict exists $::kept_found $k,$polarity]} { return [lindex [dict get $::kept_found $k,$polarity] 0] }
  set other [expr {$polarity eq "true" ? "false" : "true"}]
  set net [gate inv_2 bin_leak_kept_${polarity}_$k [list A [lindex [dict get $::kept_found $k,$other] 0] Y]]
  dict set ::kept_found $k,$polarity [list $net]
  return $net
}

# leak field decoded, a quarter, an eighth and a sixteenth
set quarter [gate and2b_2 bin_leak_quarter [list A_N $leak1 B $leak0 X]]
set eighth [gate and2b_2 bin_leak_eighth [list A_N $leak0 B $leak1 X]]
set sixteenth [gate and2_2 bin_leak_sixteenth [list A $leak0 B $leak1 X]]
set shift_select [dict create 2 $quarter 3 $eighth 4 $sixteenth]

# share d = kept >> (leak + 1) as NAND of NANDs, since the decode is early and the kept bits late
for {set k 0} {$k < 4} {incr k} {
  set terms {}
  foreach {shift select} $shift_select {
    if {$k + $shift > 5} continue
    lappend terms [gate nand2_2 bin_leak_term_${shift}_$k [list A $select B [kept [expr {$k + $shift}] true] Y]]
  }
  switch [llength $terms] {
    3 { set share($k) [gate nand3_2 bin_leak_share_$k [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] Y]] }
    2 { set share($k) [gate nand2_2 bin_leak_share_$k [list A [lindex $terms 0] B [lindex $terms 1] Y]] }
    1 { set share($k) [gate inv_2 bin_leak_share_$k [list A [lindex $terms 0] Y]] }
  }
}

# kept - d by borrow lookahead: a borrow starts where kept is 0 and d is 1, and passes where they agree
for {set k 0} {$k < 4} {incr k} {
  set start($k) [gate and2b_2 bin_leak_borrow_start_$k [list A_N [kept $k true] B $share($k) X]]
  if {$k > 0} { set pass($k) [gate xnor2_2 bin_leak_borrow_pass_$k [list A [kept $k true] B $share($k) Y]] }
}
set borrow(1) $start(0)
set borrow(2) [gate a21o_2 bin_leak_borrow_2 [list A1 $pass(1) A2 $start(0) B1 $start(1) X]]
set borrow(3) [gate a21o_2 bin_leak_borrow_3 [list A1 $pass(2) A2 $borrow(2) B1 $start(2) X]]
set pass32 [gate and2_2 bin_leak_borrow_pass_32 [list A $pass(3) B $pass(2) X]]
set borrow(4) [gate a221o_2 bin_leak_borrow_4 [list A1 $pass(3) A2 $start(2) B1 $pass32 B2 $borrow(2) C1 $start(3) X]]

# Result bits. Bit 5 is the only one that takes two borrow steps, so borrow(4) chooses
# it from values made before.
set high_agree [gate xnor2_2 bin_leak_high_agree [list A [kept 4 true] B [kept 5 true] Y]]
set result(0) [gate xor2_2 bin_leak_result_0 [list A [kept 0 true] B $share(0) X]]
for {set k 1} {$k < 4} {incr k} {
  set result($k) [gate xnor2_2 bin_leak_result_$k [list A $pass($k) B $borrow($k) Y]]
}
set result(4) [gate xor2_2 bin_leak_result_4 [list A [kept 4 true] B $borrow(4) X]]
set result(5) [gate mux2_2 bin_leak_result_5 [list A0 [kept 5 true] A1 $high_agree S $borrow(4) X]]

#----------------------------------------------------------------------------
# Kept register and the later commit
#----------------------------------------------------------------------------

# The kept value is registered at update_stage[3] beside the fresh value, and the
# loads of the base's kept nets read the register. A net of the complement gets an
# inverter behind it.
set stage3_flop [flop {u_bin_comb.update_stage\[3\]$_DFF_PP0_}]
set stage3 [pin_net $stage3_flop Q]
set kept_group {}
for {set k 0} {$k < 6} {incr k} {
  set model [flop "u_bin_comb.fresh_energy\\\[$k\\\]\$_DFFE_PP_"]
  set register [copy_flop "u_bin_comb.kept_energy\\\[$k\\\]\$_DFFE_PP_" $model [list D $result($k) DE $stage3] \
    sky130_fd_sc_hd__sedfxtp_2]
  lappend kept_group [lindex $new_flops end]
  if {[dict exists $kept_found $k,true]} {
    foreach net [dict get $kept_found $k,true] { move_loads $net $register $added }
  }
  if {[dict exists $kept_found $k,false]} {
    set inverted [gate inv_2 bin_leak_kept_register_n_$k [list A $register Y]]
    foreach net [dict get $kept_found $k,false] { move_loads $net $inverted $added }
  }
}

# update_stage[4] takes over every load of update_stage[3] but the scan path and the
# busy gate, which sees both stages.
set stage4 [copy_flop {u_bin_comb.update_stage\[4\]$_DFF_PP0_} $stage3_flop [list D $stage3]]
lappend kept_group [lindex $new_flops end]
set stage1 [pin_net [flop {u_bin_comb.update_stage\[1\]$_DFF_PP0_}] Q]
set stage2 [pin_net [flop {u_bin_comb.update_stage\[2\]$_DFF_PP0_}] Q]
set busy_gates {}
set keep $added
foreach iterm [loads $stage3] {
  set inst [$iterm getInst]
  set others [lmap pin [$inst getITerms] { $pin getNet }]
  if {[lsearch -exact $others $stage1] >= 0 && [lsearch -exact $others $stage2] >= 0} {
    lappend busy_gates $iterm
    lappend keep $inst
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} { lappend keep $inst }
}
if {[llength $busy_gates] != 1} { error "[llength $busy_gates] gates read update_stage\[1:3\] together, not one busy gate" }
move_loads $stage3 $stage4 $keep
set busy_stages [gate or2_2 bin_leak_busy_stages [list A $stage3 B $stage4 X]]
set busy_pin [lindex $busy_gates 0]
$busy_pin disconnect
$busy_pin connect $busy_stages
lappend scan_groups $kept_group

# The new gates start at the centre of the kept nets' drivers, and legalization
# spreads them from there.
set xs {}
set ys {}
dict for {key nets} $kept_found {
  foreach net $nets {
    if {[lsearch -exact $added [[$net getFirstOutput] getInst]] >= 0} continue
    lassign [centre [[$net getFirstOutput] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} { place_near $inst $x $y }
}

#----------------------------------------------------------------------------
# Scan: each group of new flops goes into the chain of a scan flop on its clock leaf
#----------------------------------------------------------------------------

# Follows the chain from a flop's output through buffers to the next flop or to scan_out.
proc chain_next {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  error "the chain stops at net [$net getName]"
}

proc chain_of {flop} {
  set steps 0
  while {1} {
    lassign [chain_next [pin_net $flop Q]] kind next
    if {$kind eq "port"} {
      regexp {\[([0-9]+)\]} $next -> chain
      return [list $chain $steps]
    }
    set flop $next
    if {[incr steps] > 100000} { error "a scan loop" }
  }
}

# The nearest scan flop on the same clock leaf whose scan input comes straight from
# another flop, so that the group goes between two flops of one chain.
proc nearest_link {inst avoid} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach other [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $avoid $other] >= 0} continue
    set scd [$other findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    if {[[$other findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
    set driver [[$scd getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no scan flop on the clock leaf of [$inst getName]" }
  return $best
}

set chain_growth [dict create]
set linked {}
foreach group $scan_groups {
  set after [nearest_link [lindex $group 0] [concat $new_flops $linked]]
  lassign [chain_of $after] chain position
  if {$chain == $scan_packet_chain} { error "[$after getName] is in the packet chain" }
  set shift_net [pin_net $after SCD]
  touch $shift_net
  foreach flop $group {
    [$flop findITerm SCD] connect $shift_net
    set shift_net [pin_net $flop Q]
    touch $shift_net
  }
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $shift_net
  lappend linked $after
  dict incr chain_growth $chain [llength $group]
  puts "Scan: [llength $group] flops from [[lindex $group 0] getName] into chain $chain before [$after getName]"
}

#----------------------------------------------------------------------------
# Legalize the new cells, route the touched nets, fill
#----------------------------------------------------------------------------

puts "ECO: [llength $added] cells added, [llength $new_flops] of them flops"
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets with changed pins lose their wires"
global_route -end_incremental

estimate_parasitics -global_routing
report_corners "ECO global route"

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUT).final.drc.rpt

extract_corners $::env(STAGE_OUT)
report_corners "ECO"
set_mode func
foreach {title side scene pins} [list \
  "leak share and subtraction" max func_$slow_corner [get_pins u_bin_comb.kept_energy*/D] \
  "leak share and subtraction" min func_$fast_corner [get_pins u_bin_comb.kept_energy*/D] \
  "configuration to the leak" max func_$slow_corner [get_pins {u_pkt_if.u_decoder.*leak*/D u_acq_ctrl.leak*/D}]] {
  puts "ECO path: $title, $side"
  report_checks -path_delay $side -to $pins -format full -digits 3 -scenes $scene
}
puts "ECO path: commit from the kept register, max"
report_checks -path_delay max -from [get_pins u_bin_comb.kept_energy*/CLK] -format full -digits 3 -scenes func_$slow_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Chain file of the revision: the base's, with each chain that took new flops longer
set channel [open $::env(BASE_CHAINS)]
set base_chains [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(ECO_CHAINS) w]
foreach line $base_chains {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) (.*)$} $line -> chain clock length rest]} {
    if {[dict exists $chain_growth $chain]} { incr length [dict get $chain_growth $chain] }
    puts $channel "chain $chain clock $clock length $length $rest"
  } else {
    error "cannot read '$line' in $::env(BASE_CHAINS)"
  }
}
close $channel

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(STAGE_OUT).pg.v
