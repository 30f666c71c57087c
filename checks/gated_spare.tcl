# Bad inputs for the spare clock check: one spare flop moved to the leaf of a gated
# register (SPARE_BAD gated), or to a clock net that also feeds clock gates (trunk)
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan_procs.tcl]
read_libraries
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set gated ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
  lassign [clock_source [$clock getNet]] source is_gated
  if {$::env(SPARE_BAD) eq "gated" && $source eq "core_clk" && $is_gated} {
    set gated [$clock getNet]
    break
  }
  if {$::env(SPARE_BAD) eq "trunk" && [regexp {dlclkp} [[$inst getMaster] getName]] && $source eq "core_clk" && !$is_gated} {
    set gated [$clock getNet]
    break
  }
}
if {$gated eq ""} { error "no core_clk net for the bad input $::env(SPARE_BAD)" }
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    # The tree's nets above the leaves are kept from the repairs.
    $gated setDoNotTouch 0
    [$inst findITerm CLK] connect $gated
    puts "Moved [$inst getName] to [$gated getName] ($::env(SPARE_BAD))"
    break
  }
}
write_db $::env(STAGE_OUT).odb
