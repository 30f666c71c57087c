# Picture of a placed or final DEF, cells and macros without wires
foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set hidden {Nets/* Layers/* Instances/Physical/*}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 1200 {*}$options $::env(PICTURE)
