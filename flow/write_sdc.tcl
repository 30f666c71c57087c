# Constraints of one mode at one corner, resolved on the final database
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(VIEW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)

# The port budgets count from the mean clock arrival, which the helper measures on
# the routed tree, so the parasitics must be in before the constraints are read.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# Each corner gets its own file. Sign-off picks the reference register nearest the
# mean at the one corner that it times, and a register picked over all three corners
# moved the worst setup slack by up to 4.3 ps at tt and ff.
set written $::env(VIEW_SDC).written
write_sdc -digits 6 $written

# The writer's stamp names the tool and the library files of this machine, so it is
# replaced by a header of our own.
set channel [open $written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set header [list \
  "# $::env(TOP), mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER), resolved from $::env(VIEW_MODE_SDC)" \
  "# Times in ns, capacitance in pF, as in the cell library"]
set channel [open $::env(VIEW_SDC) w]
foreach line [concat $header $lines] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  puts $channel $line
}
close $channel
file delete $written
