# Sinks of nets that break an antenna rule, by OpenROAD's checker on the routed DEF.
# The kit's cell LEF, which the flow reads, gives the diode's pin a gate area, so the
# router counts each diode as more gate and passes nets that break the side-area rule of
# met3 and met4. The platform's LEF read here gives it a diffusion area, as sign-off does.
foreach lef [concat $::env(ANTENNA_LEFS) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set report $::env(SINKS).rpt
check_antennas -report_file $report

set channel [open $report]
set text [read $channel]
close $channel

set sinks {}
set net ""
set pin ""
foreach line [split $text \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne ""} { dict set sinks $pin $net }
}

set channel [open $::env(SINKS) w]
dict for {pin net} $sinks { puts $channel "$net $pin" }
close $channel
puts "Antenna: [dict size $sinks] sink pins on nets that break a rule"
