# Scan swap: every flop becomes its scan twin of the same drive
source [file join [file dirname [info script]] settings.tcl]
read_stage

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> kind]} {
    lappend flops $inst sky130_fd_sc_hd__s$kind
  }
}

set swapped [dict create]
foreach {inst twin_name} $flops {
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "[$inst getName]: no scan twin $twin_name" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net

  # Each flop shifts its own Q until the chains are stitched after placement.
  if {[dict exists $connections Q]} {
    set own_q [dict get $connections Q]
  } else {
    set own_q [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $own_q
  }
  [$scan_flop findITerm SCD] connect $own_q
  dict incr swapped $twin_name
}

dict for {twin count} $swapped { puts [format "Scan swap: %6d %s" $count $twin] }
puts "Scan swap: [expr {[llength $flops] / 2}] flops in all"

write_stage
