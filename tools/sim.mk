# Command lines of the simulator for the gate-level checks

SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_WALL ?= 1800
GATE_SEED ?= 1

# The kit's functional cell models, without timing, and the quiet SRAM models of the testbench
GATE_CELL_MODELS := $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v
GATE_SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# A gate-level run in four states from an unknown start. Words: run folder, netlist,
# testbench top, testbench file, include folder. The log is sim.log in the run folder,
# and the command's status is the simulator's, or 124 after SIM_WALL seconds.
define gate_sim
mkdir -p $(1) && \
printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+$(5) $(GATE_CELL_MODELS) $(GATE_SRAM_MODELS) $(2) $(4) > $(1)/files.f && \
timeout $(SIM_WALL) $(SIM_TOOL) sim -f $(1)/files.f -nospecify --top $(3) --seed $(GATE_SEED) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(1)/sim.log 2>&1
endef

# The kit's models declare ports without a net type, which the simulator warns about
# once a port. The log is shown without those lines.
gate_sim_log = grep -v -e 'a port without net type' -e 'more like \[row' $(1)/sim.log | tail -$(if $(2),$(2),40)
