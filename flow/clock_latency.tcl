# Insertion delay of each clock from its port to the register clock pins, at one corner
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(REPORT_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(REPORT_SPEF)

# The figures are for the chip's own timing, which applies its own variation, so the
# block's 5% derate is taken off. The port keeps the buf_2 driver of the constraints.
unset_timing_derate

set corner $::env(REPORT_CORNER)

proc rise_latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value < -1e9} { error "no arrival at [get_full_name $pin]" }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flops and SRAM clock pins by clock
foreach clock {core_clk pkt_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} { error "$clock is not propagated" }
  set flops {}
  set srams {}
  set tied 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match */clk? [get_full_name $pin]]} {
      lappend flops [rise_latency $pin]
      continue
    }

    # The idle ports' clocks are held low by case analysis and have no arrival.
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && $value > -1e9} {
      lappend srams $value
    } else {
      incr tied
    }
  }
  if {[llength $flops] == 0} { error "no flops on $clock" }
  puts [format "Latency %s %-8s flops %5d: min %.3f ns, mean %.3f ns, max %.3f ns" $corner $clock \
    [llength $flops] [tcl::mathfunc::min {*}$flops] [mean $flops] [tcl::mathfunc::max {*}$flops]]
  if {[llength $srams]} {
    puts [format "Latency %s %-8s SRAM clock pins %2d: min %.3f ns, max %.3f ns (%d tied low)" $corner $clock \
      [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] $tied]
  } else {
    puts [format "Latency %s %-8s SRAM clock pins  0 (%d tied low)" $corner $clock $tied]
  }
}
