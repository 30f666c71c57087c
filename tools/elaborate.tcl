# Generic netlist of the RTL for the project's structural checks, read by yosys -c

foreach library $::env(ELAB_LIBS) {
  yosys read_liberty -lib $library
}

yosys read_slang --threads 2 --top $::env(ELAB_TOP) -f $::env(ELAB_FILES)
yosys hierarchy -top $::env(ELAB_TOP)
yosys proc
yosys flatten
yosys opt_clean
yosys write_json $::env(ELAB_JSON)
