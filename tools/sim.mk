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

# Unit benches

UNIT_SEED ?= 1
UNIT_WALL ?= 600
UNIT_SIM_THREADS ?= 1

# Log lines of the simulator that count as errors: $error, $fatal and compile errors
unit_sim_errors := ^(ERROR|FATAL):|: error:

# A unit bench compiled and run at once in four states. Words: run folder, testbench
# top, source files. The log is the top's name with .log in the run folder, and the
# status is the simulator's, or 124 after UNIT_WALL seconds.
define unit_sim
mkdir -p $(1) && printf '%s\n' $(3) > $(1)/$(2).f && \
timeout $(UNIT_WALL) $(SIM_TOOL) sim -f $(1)/$(2).f --top $(2) --seed $(UNIT_SEED) \
  --threads $(UNIT_SIM_THREADS) --build-threads $(UNIT_SIM_THREADS) > $(1)/$(2).log 2>&1
endef

# Verilator runs the sign-off bench, so every unit bench must still translate there.
# The translation stops short of the C++ build, which took most of the time of the
# Verilator runs.
VERILATOR_OPTIONS := --timing -Wno-fatal -Wno-lint -Wno-style
UNIT_VERILATOR_JOBS ?= 4
unit_verilator_errors := %Error|\$$error

# Words: run folder, testbench top, source files. The log is the top's name with
# .translate.log in the run folder.
define unit_verilator_translate
mkdir -p $(1) && verilator --cc --exe --main $(VERILATOR_OPTIONS) --top-module $(2) -Mdir $(1)/$(2) $(3) \
  > $(1)/$(2).translate.log 2>&1
endef

# A full build and run in Verilator, for a bench that the simulator fails on and to
# compare the two. Words as above. A failed build leaves the end of its log in the
# bench's log.
define unit_verilator
mkdir -p $(1) && \
{ verilator --binary $(VERILATOR_OPTIONS) -j $(UNIT_VERILATOR_JOBS) --top-module $(2) -Mdir $(1)/$(2) $(3) \
    > $(1)/$(2).build.log 2>&1 || { tail -20 $(1)/$(2).build.log > $(1)/$(2).log; false; }; } && \
$(1)/$(2)/V$(2) > $(1)/$(2).log 2>&1
endef
