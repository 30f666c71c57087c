# Leaky bin update in metal alone, on the routed base database with spare cells
#
# The patch takes spare cells: each gate of the leak share and subtraction, each new
# register and its hold multiplexer is the nearest free spare of its type to the cells
# that it joins. Their tie connections are cut and they are wired into the logic; no
# cell is added, removed, moved or resized. Only the nets whose pins changed lose their
# wires and are routed again, on met1 to met4.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan_procs.tcl]
source $::env(ROUTE_HOOKS)
read_built_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set map_only [expr {[info exists ::env(ECO_MAP_ONLY)] && $::env(ECO_MAP_ONLY)}]
set report [open $::env(STAGE_OUT).map.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}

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

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  touch $net
  return $net
}
# Connects a pin to a net, with a held net's hold lifted for the connection
proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Where a net is driven from: its driver's centre
proc source_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
  inst_centre [$driver getInst]
}
proc centroid {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

if {!$map_only} { global_route -start_incremental }

#----------------------------------------------------------------------------
# The spare cells and the choice of one
#----------------------------------------------------------------------------

set pool [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict lappend pool [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] $inst
}
if {[dict size $pool] == 0} { error "the base database has no spare cells" }
set used {}
set uses {}

# The nearest free spare of a type to a point. Its inputs leave the tie nets.
proc take_spare {type x y role} {
  if {![dict exists $::pool $type]} { error "no spare $type in the base" }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::pool $type] {
    if {[lsearch -exact $::used $inst] >= 0} continue
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare $type for $role" }
  lappend ::used $best
  lappend ::uses [list $role $type [$best getName] $best_distance]
  return $best
}

# A gate of the patch on a spare: connections as pin net pairs, then the output pin;
# the spare nearest the centroid of the drivers of its inputs, or of a point given.
proc gate {type name connections {target ""}} {
  set pins [lrange $connections 0 end-1]
  if {$target eq ""} {
    set points {}
    foreach {pin net} $pins { lappend points [source_of $net] }
    set target [centroid $points]
  }
  lassign $target x y
  set inst [take_spare $type $x $y $name]
  foreach {pin net} $pins { join_pin [$inst findITerm $pin] $net }
  set out [new_net $name]
  join_pin [$inst findITerm [lindex $connections end]] $out
  return $out
}

# Reset leaves of the core domain: nets that reach asynchronous reset pins of core_clk
# registers. A spare register with reset joins the nearest that keeps the reset tree's
# rules for a leaf (at most reset_leaf_sinks sinks within reset_leaf_span um).
proc reset_leaf_for {inst} {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e18
  set seen [dict create]
  foreach other [[ord::get_db_block] getInsts] {
    set reset [$other findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [string match spare_* [$other getName]]} continue
    set net [$reset getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getFirstOutput] eq "NULL"} continue
    if {[lindex [clock_source [pin_net $other CLK]] 0] ne "core_clk"} continue
    set points [list [list $x $y]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend points [inst_centre [$iterm getInst]] }
    }
    if {[llength $points] > $::reset_leaf_sinks} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::reset_leaf_span} continue
    lassign [source_of $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net [llength $points] $span]
    }
  }
  if {$best eq ""} { error "no reset leaf for [$inst getName] within the tree's rules" }
  return $best
}

# A new register on a spare flop of a type near a point. Its clock, scan enable and scan
# connections stay as the base has them; its D, enable and reset are wired here.
proc register {role type x y connections reset} {
  set inst [take_spare $type $x $y $role]
  foreach {pin net} $connections { join_pin [$inst findITerm $pin] $net }
  if {$reset} {
    lassign [reset_leaf_for $inst] leaf sinks span
    join_pin [$inst findITerm RESET_B] $leaf
    note [format "ECO: %s joins reset leaf %s, %d sinks within %.0f um" $role [$leaf getName] $sinks $span]
  }
  return $inst
}

# The hold multiplexer of a register with reset and enable, on a spare mux2
proc hold_mux {role register load data} {
  set q [pin_net $register Q]
  set d [gate mux2_2 "${role}_next" [list A0 $q A1 $data S $load X]]
  join_pin [$register findITerm D] $d
}

# A net traced back through buffers to the net that they repeat
proc buffered_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set gate [$driver getInst]
    if {![string match *__buf_* [[$gate getMaster] getName]]} { return $net }
    set net [pin_net $gate A]
  }
}

# The load net of a base register's a22o hold multiplexer, which every bit of the
# register's word shares. Synthesis may put the hold term (the register's output, or a
# buffer's copy of it, with the hold enable) on either pin pair, so the load term is the
# other pair. The routed repair may buffer the load between the bits; the first bit's net
# is then taken, once both are seen to repeat one net.
proc load_of {word} {
  set terms {}
  foreach bit {0 1} {
    set model [flop [format $word $bit]]
    set driver [[pin_net $model D] getFirstOutput]
    if {$driver eq "NULL"} { error "[$model getName]/D has no driver" }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    set output [buffered_source [pin_net $model Q]]
    set pair_a [list [pin_net $gate A1] [pin_net $gate A2]]
    set pair_b [list [pin_net $gate B1] [pin_net $gate B2]]
    set hold_a [expr {[lsearch -exact [lmap net $pair_a { buffered_source $net }] $output] >= 0}]
    set hold_b [expr {[lsearch -exact [lmap net $pair_b { buffered_source $net }] $output] >= 0}]
    if {![string match *__a22o_* $master] || $hold_a == $hold_b} {
      error "[$model getName]/D is not the a22o hold mux of its enable ($master)"
    }
    lappend terms [expr {$hold_a ? $pair_b : $pair_a}]
  }
  foreach net [lindex $terms 0] {
    foreach other [lindex $terms 1] {
      if {$net eq $other || [buffered_source $net] eq [buffered_source $other]} { return $net }
    }
  }
  error "the bits of $word have different loads"
}

#----------------------------------------------------------------------------
# Leak registers: payload and configuration in the decoder, working in acq_ctrl
#----------------------------------------------------------------------------

# The base gates the clocks of the registers beside the leak fields. Their loads are the
# enables kept inside the gated groups, or the gate's enable where none is kept.
proc gate_enable {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} { error "no clock gate $gate in the base database" }
  pin_net $inst GATE
}

set payload_model [flop {u_pkt_if.u_decoder.payload_scale_shift\[0\]$_DFFE_PP_}]
set config_model [flop {u_pkt_if.u_decoder.cfg_scale_shift\[0\]$_DFFE_PP0P_}]
set working_model [flop {u_acq_ctrl.scale_shift\[0\]$_DFF_PP0_}]
set config_load [load_of {u_pkt_if.u_decoder.cfg_scale_shift\[%d\]$_DFFE_PP0P_}]
# The working configuration loads at START alone, the enable of its clock gate.
set working_load [gate_enable u_acq_ctrl.u_start_gate.u_cell]
# The payload fields keep their whole load condition as the enable inside their gated
# group, so the leak field on the free clock takes the same enable net.
set payload_load [pin_net $payload_model DE]

set leak {}
foreach k {0 1} {
  # payload word 1 bits 9:8 reach payload0 too, so its D nets are the FIFO's data bits
  set fifo_flop [flop "u_pkt_if.u_decoder.payload0\\\[[expr {8 + $k}]\\\]\$_DFFE_PP_"]
  # The FIFO's data bit already runs far from its driver to the base's flop, so the leak
  # register reads it through a spare buffer at that flop: read directly by a register
  # 250 um further on, the bit took 201.5 fF against 198.7 and 1.56 ns in sign-off (run r125).
  set fifo_bit [gate buf_2 bin_leak_payload_bit_$k [list A [pin_net $fifo_flop D] X] [inst_centre $fifo_flop]]
  lassign [inst_centre $payload_model] x y
  set payload [register payload_leak\[$k\] sedfxtp_2 $x $y [list D $fifo_bit DE $payload_load] 0]
  lassign [inst_centre $config_model] x y
  set config [register cfg_leak\[$k\] sdfrtp_2 $x $y {} 1]
  hold_mux cfg_leak\[$k\] $config $config_load [pin_net $payload Q]
  lassign [inst_centre $working_model] x y
  set working [register leak\[$k\] sdfrtp_2 $x $y {} 1]
  hold_mux leak\[$k\] $working $working_load [pin_net $config Q]
  lappend leak [pin_net $working Q]
}
lassign $leak leak0 leak1

#----------------------------------------------------------------------------
# Leak share and subtraction on the kept value, in the kit's spare types
#----------------------------------------------------------------------------

# The nets of kept_energy come from the netlist by simulation: a true net carries the
# bit, a false net its complement, a pair of nets that the gates reading the bit read
# together carries it as their AND, and an OR pair its complement as their OR.
set channel [open $::env(KEPT_NETS)]
set kept_found [dict create]
set kept_pairs [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line word bit polarity name other
  if {$word ne "kept" || $polarity ni {true false pair orpair}} { error "cannot read '$line' in $::env(KEPT_NETS)" }
  if {$polarity in {pair orpair}} {
    dict lappend kept_pairs $bit [list $polarity [net_named $name] [net_named $other]]
  } else {
    dict lappend kept_found $bit,$polarity [net_named $name]
  }
}
close $channel
set kept_base $kept_found
set kept_buffered [dict create]
dict for {k pairs} $kept_pairs {
  if {[dict exists $kept_found $k,true] || [dict exists $kept_found $k,false]} continue
  lassign [lindex $pairs 0] form first second
  if {$form eq "pair"} {
    dict set kept_found $k,false [list [gate nand2_2 bin_leak_kept_pair_n_$k [list A $first B $second Y]]]
  } else {
    dict set kept_found $k,true [list [gate nor2_2 bin_leak_kept_pair_$k [list A $first B $second Y]]]
  }
}
for {set k 0} {$k < 6} {incr k} {
  if {![dict exists $kept_found $k,true] && ![dict exists $kept_found $k,false]} { error "no net of kept_energy\[$k\]" }
}
# A kept bit feeds up to five gates of the share and the subtraction across the group's
# clusters, so a true net from a base cell of the weakest drive takes a spare buffer
# nearest its driver first.
proc kept {k} {
  if {[dict exists $::kept_found $k,true]} {
    set net [lindex [dict get $::kept_found $k,true] 0]
    set driver [$net getFirstOutput]
    if {![dict exists $::kept_buffered $k] && $driver ne "NULL"
        && [regexp {_[01]$} [[[$driver getInst] getMaster] getName]]} {
      set net [gate buf_2 bin_leak_kept_buffer_$k [list A $net X] [source_of $net]]
      dict set ::kept_found $k,true [list $net]
    }
    dict set ::kept_buffered $k 1
    return [lindex [dict get $::kept_found $k,true] 0]
  }
  set net [gate inv_2 bin_leak_kept_$k [list A [lindex [dict get $::kept_found $k,false] 0] Y]]
  dict set ::kept_found $k,true [list $net]
  return $net
}

# The leak field is decoded beside the share, which it feeds 10 times, so that only
# its two bits cross H2 from the working registers: s2 for a quarter (leak 1), s3 an
# eighth (2), s4 a sixteenth (3).
set points {}
dict for {key nets} $kept_found {
  foreach net $nets { lappend points [source_of $net] }
}
set share_point [centroid $points]
set leak0_n [gate inv_2 bin_leak_l0_n [list A $leak0 Y] $share_point]
set leak1_n [gate inv_2 bin_leak_l1_n [list A $leak1 Y] $share_point]
set s2 [gate nor2_2 bin_leak_s2 [list A $leak0_n B $leak1 Y] $share_point]
set s3 [gate nor2_2 bin_leak_s3 [list A $leak0 B $leak1_n Y] $share_point]
set s4 [gate nor2_2 bin_leak_s4 [list A $leak0_n B $leak1_n Y] $share_point]

# The share d = kept >> (leak + 1), bits 0 to 3 (bits 4 and 5 are 0), as its complement dn
proc select_pair {name sa ka sb kb} {
  set ta [gate nand2_2 ${name}_a [list A $sa B $ka Y]]
  set tb [gate nand2_2 ${name}_b [list A $sb B $kb Y]]
  gate nand2_2 $name [list A $ta B $tb Y]
}
set x0 [select_pair bin_leak_x0 $s3 [kept 3] $s4 [kept 4]]
set dn(0) [gate a21oi_2 bin_leak_dn0 [list A1 $s2 A2 [kept 2] B1 $x0 Y]]
set x1 [select_pair bin_leak_x1 $s3 [kept 4] $s4 [kept 5]]
set dn(1) [gate a21oi_2 bin_leak_dn1 [list A1 $s2 A2 [kept 3] B1 $x1 Y]]
set d2 [select_pair bin_leak_d2 $s2 [kept 4] $s3 [kept 5]]
set dn(2) [gate inv_2 bin_leak_dn2 [list A $d2 Y]]
set dn(3) [gate nand2_2 bin_leak_dn3 [list A $s2 B [kept 5] Y]]

# kept - d: a borrow starts where kept is 0 and d is 1 (g), and passes where they agree (e)
for {set k 0} {$k < 4} {incr k} {
  set g($k) [gate nor2_2 bin_leak_g$k [list A [kept $k] B $dn($k) Y]]
  if {$k > 0} { set e($k) [gate xor2_2 bin_leak_e$k [list A [kept $k] B $dn($k) X]] }
}
set borrow(1) $g(0)
set borrow_n(2) [gate a21oi_2 bin_leak_bn2 [list A1 $e(1) A2 $borrow(1) B1 $g(1) Y]]
set borrow(2) [gate inv_2 bin_leak_b2 [list A $borrow_n(2) Y]]
set borrow_n(3) [gate a21oi_2 bin_leak_bn3 [list A1 $e(2) A2 $borrow(2) B1 $g(2) Y]]
set borrow(3) [gate inv_2 bin_leak_b3 [list A $borrow_n(3) Y]]
set borrow_n(4) [gate a21oi_2 bin_leak_bn4 [list A1 $e(3) A2 $borrow(3) B1 $g(3) Y]]

set result(0) [gate xnor2_2 bin_leak_r0 [list A [kept 0] B $dn(0) Y]]
for {set k 1} {$k < 4} {incr k} {
  set result($k) [gate xnor2_2 bin_leak_r$k [list A $e($k) B $borrow($k) Y]]
}
set result(4) [gate xnor2_2 bin_leak_r4 [list A [kept 4] B $borrow_n(4) Y]]
set high_agree [gate xnor2_2 bin_leak_high_agree [list A [kept 4] B [kept 5] Y]]
set result(5) [gate mux2_2 bin_leak_r5 [list A0 $high_agree A1 [kept 5] S $borrow_n(4) X]]

#----------------------------------------------------------------------------
# Kept register and the later commit
#----------------------------------------------------------------------------

# The kept value is registered at update_stage[3], and the loads of the base's kept
# nets read the register. A net of the complement gets an inverter behind it.
set stage3_flop [flop {u_bin_comb.update_stage\[3\]$_DFF_PP0_}]
set stage3 [pin_net $stage3_flop Q]
# The kept registers lie across the spare clusters, so their enable takes a spare buffer
# at the middle of the result gates: update_stage[3] alone read 129.9 fF against 115.4 and
# 1.67 ns at their enables in sign-off (run r124).
set kept_points {}
for {set k 0} {$k < 6} {incr k} { lappend kept_points [source_of $result($k)] }
set kept_enable [gate buf_2 bin_leak_kept_enable [list A $stage3 X] [centroid $kept_points]]
set patch_cells {}
# The top bit ends the borrow chain, the longest path, so it takes the nearest flop first.
for {set k 5} {$k >= 0} {incr k -1} {
  lassign [source_of $result($k)] x y
  set register [register kept_energy\[$k\] sedfxtp_2 $x $y [list D $result($k) DE $kept_enable] 0]
  set q [pin_net $register Q]
  if {[dict exists $kept_base $k,true]} {
    foreach net [dict get $kept_base $k,true] {
      foreach iterm [net_loads $net] {
        if {[lsearch -exact $::used [$iterm getInst]] >= 0} continue
        join_pin $iterm $q
      }
    }
  }
  if {[dict exists $kept_base $k,false]} {
    set inverted [gate inv_2 bin_leak_kept_register_n_$k [list A $q Y]]
    foreach net [dict get $kept_base $k,false] {
      foreach iterm [net_loads $net] {
        if {[lsearch -exact $::used [$iterm getInst]] >= 0} continue
        join_pin $iterm $inverted
      }
    }
  }
  # A gate that reads both nets of a pair reads the bit as their AND, so both of its
  # pins take the register, whose AND with itself is the bit. Both pins of a gate that
  # reads an OR pair take the register's complement.
  if {[dict exists $kept_pairs $k]} {
    foreach pair [dict get $kept_pairs $k] {
      lassign $pair form first second
      set readers {}
      foreach iterm [net_loads $first] {
        set inst [$iterm getInst]
        if {[lsearch -exact $::used $inst] >= 0} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq $second} { lappend readers $iterm $other }
        }
      }
      if {[llength $readers] == 0} { error "no gate reads both nets of a pair of kept_energy\[$k\]" }
      if {$form eq "pair"} {
        set target $q
      } else {
        if {![info exists register_n($k)]} {
          set register_n($k) [gate inv_2 bin_leak_kept_register_nor_$k [list A $q Y]]
        }
        set target $register_n($k)
      }
      foreach iterm $readers { join_pin $iterm $target }
    }
  }
}

# update_stage[4] takes over every load of update_stage[3] but the scan path, the
# patch's own cells and the busy gate, which sees the earlier stages too. The routed
# repair may remap the busy gate into two-input gates, so the busy gate is the one load of
# update_stage[3] that also reads update_stage[1] or update_stage[2]; the revision's
# equivalence with its RTL holds the choice.
lassign [inst_centre $stage3_flop] x y
set stage4_flop [register update_stage\[4\] sdfrtp_2 $x $y [list D $stage3] 1]
set stage4 [pin_net $stage4_flop Q]
set stage1 [pin_net [flop {u_bin_comb.update_stage\[1\]$_DFF_PP0_}] Q]
set stage2 [pin_net [flop {u_bin_comb.update_stage\[2\]$_DFF_PP0_}] Q]
# A scan input that reads update_stage[3] through the repair's buffers, with functional
# loads beside it, stays on update_stage[3] itself when those buffers move to
# update_stage[4]; moved with them, it took the chain past the seven flops between the
# two registers (run r126's scan shift check).
proc scan_pins_behind {net depth} {
  set found {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      if {$depth > 0} { lappend found $load }
      continue
    }
    if {[lsearch -exact $::used $inst] >= 0} continue
    if {![regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found {*}[scan_pins_behind [$pin getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set stage3_scan [scan_pins_behind $stage3 0]
set busy_gates {}
set moving {}
foreach iterm [net_loads $stage3] {
  set inst [$iterm getInst]
  if {[lsearch -exact $::used $inst] >= 0 || [[$iterm getMTerm] getName] eq "SCD"} continue
  set others [lmap pin [$inst getITerms] { $pin getNet }]
  if {[lsearch -exact $others $stage1] >= 0 || [lsearch -exact $others $stage2] >= 0} {
    lappend busy_gates $iterm
    continue
  }
  lappend moving $iterm
}
if {[llength $busy_gates] != 1} { error "[llength $busy_gates] gates read update_stage\[3\] with an earlier stage, not one busy gate" }
foreach iterm $moving { join_pin $iterm $stage4 }
foreach iterm $stage3_scan {
  join_pin $iterm $stage3
  note "ECO: [[$iterm getInst] getName]/SCD stays on update_stage\[3\]"
}
set busy_n [gate nor2_2 bin_leak_busy_n [list A $stage3 B $stage4 Y]]
set busy [gate inv_2 bin_leak_busy [list A $busy_n Y]]
join_pin [lindex $busy_gates 0] $busy

#----------------------------------------------------------------------------
# The spares that the change took
#----------------------------------------------------------------------------

set by_type [dict create]
set farthest 0.0
foreach use $uses {
  lassign $use role type name distance
  dict incr by_type $type
  set farthest [expr {max($farthest, $distance)}]
  note [format "ECO spare: %-28s %-16s %-28s %6.1f um" $role $type $name $distance]
}
dict for {type count} $by_type {
  note [format "ECO: %s %d of %d spares used" $type $count [llength [dict get $pool $type]]]
}
note [format "ECO: %d spares used of %d, the farthest %.1f um from the point it serves; %d nets touched" \
  [llength $used] [tcl::mathop::+ {*}[lmap {type cells} $pool { llength $cells }]] $farthest [dict size $touched]]

# Pins of the new registers' data inputs and clock pins of the kept register, by role
proc role_pins {pattern pin} {
  set pins {}
  foreach use $::uses {
    lassign $use role type name
    if {[string match $pattern $role]} { lappend pins [get_pins "$name/$pin"] }
  }
  return $pins
}
proc report_leak_paths {title} {
  foreach {what side scene pins} [list \
    "leak share and subtraction" max func_$::slow_corner [role_pins kept_energy* D] \
    "leak share and subtraction" min func_$::fast_corner [role_pins kept_energy* D] \
    "configuration to the leak" max func_$::slow_corner [role_pins *leak* D] \
    "configuration to the leak" min func_$::fast_corner [role_pins *leak* D]] {
    puts "ECO path ($title): $what, $side"
    report_checks -path_delay $side -to $pins -format full -digits 3 -scenes $scene
  }
  foreach {side scene} [list max func_$::slow_corner min func_$::fast_corner] {
    puts "ECO path ($title): reset of the new registers, [expr {$side eq "max" ? "recovery" : "removal"}]"
    set pins [concat [role_pins {cfg_leak\[?\]} RESET_B] [role_pins {leak\[?\]} RESET_B] [role_pins {update_stage*} RESET_B]]
    report_checks -path_delay $side -to $pins -format full -digits 3 -scenes $scene
  }
  puts "ECO path ($title): commit from the kept register, max"
  report_checks -path_delay max -from [role_pins kept_energy* CLK] -format full -digits 3 -scenes func_$::slow_corner
  puts "ECO path ($title): commit from the kept register, min"
  report_checks -path_delay min -from [role_pins kept_energy* CLK] -format full -digits 3 -scenes func_$::fast_corner
}

# A mapping run stops here with the leak paths timed on the placement's estimates.
if {$map_only} {
  estimate_parasitics -placement
  report_leak_paths "placement estimate"
  close $report
  exit
}

#----------------------------------------------------------------------------
# Routing of the touched nets on met1 to met4; cells and fill stay
#----------------------------------------------------------------------------

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "ECO: [dict size $touched] nets with changed pins lose their wires"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  {*}$metal_only_route_options -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
global_connect
check_placement -verbose
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUT).final.drc.rpt

extract_corners $::env(STAGE_OUT)
report_corners "ECO"
set_mode func
report_leak_paths "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The roles of the spares that the change took, for the antenna and timing steps
set channel [open $::env(STAGE_OUT).uses w]
foreach use $uses { puts $channel $use }
close $channel
close $report
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

