# Command lines of the synthesis, layout and equivalence tools.
# The top-level Makefile includes this file and names no tool itself.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis: words are output folder, SDC and file list. The reference for the
# equivalence check leaves out the scan outputs, which stitching rewires.
define synth_command
$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
$(SYNTH_TOOL) ref --top $(TOP) --lib $(LIB_SLOW) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
  --findings $(1)/reference.found -o $(1)/reference.v -f $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# Generic netlist of the RTL, elaborated by yosys for the structural checks: folder
# holding files.f, where design.json and the log are written, then the Liberty files
# whose cells the RTL instantiates.
define elaborate_json
rm -f $(1)/design.json && ELAB_TOP=$(TOP) ELAB_FILES=$(1)/files.f ELAB_JSON=$(1)/design.json ELAB_LIBS="$(2)" TMPDIR=/tmp \
  yosys -q -l $(1)/elaborate.log -c tools/elaborate.tcl > /dev/null 2>&1 || { tail -20 $(1)/elaborate.log; echo "elaboration of $(1)/files.f: FAIL"; exit 1; }
endef

# Options of the layout tool that layout scripts take from a hook
export ROUTE_HOOKS := tools/route_hooks.tcl

# A layout stage: script, log file.
define pnr_command
$(PNR_TOOL) -exit -no_splash $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# A layout script whose exit status the caller judges: script, log file.
define pnr_status
$(PNR_TOOL) -exit -no_splash $(1) > $(2) 2>&1
endef

comma := ,
space := $(subst ,, )

# Equivalence of the placed netlist and the RTL. The checker refuses paths through a
# link and inputs in its working folder, so it runs in the real folder with its inputs
# one level below. Scan outputs are compared in neither design, and scan_en is held at 0.
define equiv_command
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/reference.v
cp $(2).boxes $(1)/in/reference.v.boxes
cp -r $(3) $(1)/in/stages
python3 tools/strip_ports.py --port scan_out $(4) $(1)/in/placed.v
cp $(LIB_SLOW) $(SRAM_LIBS) $(1)/in/
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(TOP)"; \
  echo "verilog_design2_top: $(TOP)"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SLOW) $(SRAM_LIBS),'in/$(notdir $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [core_clk, pkt_clk]"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: report.json"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -15 equiv.log; \
  [ $$status -eq 0 ] || { echo "equivalence: exit $$status (only 0 is a pass)"; exit 1; }
endef

# Messages of the layout tool that a timing check counts as SDC faults
SDC_FAULT_PATTERN := ^\[(WARNING|ERROR) STA-

# The tools that no package provides must be on the path.
.PHONY: check-tools
check-tools:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) poppy; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done

# Equivalence proofs of surviving mutants
include tools/mutants.mk

# Global-route figures of a layout build for the run records: build folder, name.
define route_figures
python3 tools/route_figures.py $(1) --name $(2)
endef
