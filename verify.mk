# Verification targets: model self-test, unit benches, sign-off of the sources, CI

UNIT_BUILD := build/unit
UNIT_BENCHES := async_fifo_tb clock_gate_tb sram_512x32_tb sync_2ff_tb pkt_if_tb fe_decim_tb pss_corr_tb \
  freq_comb_tb front_chain_tb bin_comb_tb acq_ctrl_tb fft_engine_tb ssb_capture_tb
UNIT_MODELS := $(sort $(wildcard tb/models/*.v)) tb/unit/front_model_pkg.sv
UNIT_FILES = $(RTL_FILES) $(UNIT_MODELS) tb/unit/$*.sv

.PHONY: model-test unit unit-alternate bench-signoff ci ci-steps handoff
.PHONY: $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix unit-alternate-,$(UNIT_BENCHES))

model-test:
	python3 model/test_model.py

# A unit bench passes when the simulator exits 0 and the log has a line with PASS and
# none with FAIL or an error. $(1) log, $(2) bench, $(3) exit status, $(4) error lines
define unit_verdict
if [ $(3) -ne 0 ] || grep -qiE 'FAIL|$(4)' $(1) || ! grep -qE 'PASS' $(1); then \
  tail -20 $(1); echo "unit bench $(2): FAIL (exit $(3))"; exit 1; \
else echo "unit bench $(2): PASS"; fi
endef

# Each bench runs with the whole RTL from the project's root. It must also translate
# in the sign-off bench's simulator, so that it can be run there.
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@$(call unit_verilator_translate,$(UNIT_BUILD)/translate,$*,$(UNIT_FILES)) || { \
	  tail -20 $(UNIT_BUILD)/translate/$*.translate.log; echo "unit bench $*: FAIL, no translation"; exit 1; }
	@$(call unit_sim,$(UNIT_BUILD),$*,$(UNIT_FILES)); status=$$?; \
	  $(call unit_verdict,$(UNIT_BUILD)/$*.log,$*,$$status,$(unit_sim_errors))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# The same benches built and run in the sign-off bench's simulator, outside CI
$(addprefix unit-alternate-,$(UNIT_BENCHES)): unit-alternate-%:
	@$(call unit_verilator,$(UNIT_BUILD)/alternate,$*,$(UNIT_FILES)); status=$$?; \
	  $(call unit_verdict,$(UNIT_BUILD)/alternate/$*.log,$*,$$status,$(unit_verilator_errors))

unit-alternate: $(addprefix unit-alternate-,$(UNIT_BENCHES))

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

CI_STEPS := model-test unit bench-signoff ci-flow gate-checks

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# Pin order for the neighbouring blocks
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DEF ?= $(LAYOUT_DIR)/final.def

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_DEF) flow/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_order.py $(HANDOFF_DEF) --out $@

handoff: $(HANDOFF_DIR)/pin_order.txt

# Gate-level checks of a netlist
include tools/sim.mk

GATE_BUILD := build/gate
GATE_NETLIST ?= $(PLACED_NETLIST)
GATE_CHAINS ?= $(LAYOUT_DIR)/7_scan_stitch.chains
GATE_CELL_PINS := $(SC_DIR)/verilog/sky130_fd_sc_hd__blackbox.v
SCAN_DIR := $(GATE_BUILD)/scan
XCHECK_DIR := $(GATE_BUILD)/xcheck
MUTANT_DIR := $(GATE_BUILD)/mutants

.PHONY: scan-shift xcheck test-scan-shift test-xcheck

# $(1) netlist, $(2) chain file, $(3) folder for the chain table
chain_table = python3 -B checks/scan_chains.py --netlist $(1) --chains $(2) --cell-models $(GATE_CELL_PINS) --out $(3)

# $(1) mutant name, $(2) fault
netlist_mutant = python3 -B checks/netlist_mutant.py --netlist $(GATE_NETLIST) --cell-models $(GATE_CELL_PINS) \
  --out $(MUTANT_DIR)/$(1).v $(2)

# The chain table gives each chain's length and inversion parity, traced in the netlist
# and held to the stitching stage's chain file. A run passes only on exit 0 with the
# testbench's own PASS line.
scan-shift:
	@rm -rf $(SCAN_DIR)
	$(call chain_table,$(GATE_NETLIST),$(GATE_CHAINS),$(SCAN_DIR))
	@$(call gate_sim,$(SCAN_DIR),$(GATE_NETLIST),scan_shift_tb,tb/gate/scan_shift_tb.sv,$(SCAN_DIR)); status=$$?; \
	  $(call gate_sim_log,$(SCAN_DIR),14); \
	  if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(SCAN_DIR)/sim.log; then \
	    echo "scan-shift: FAIL (exit $$status)"; exit 1; fi

xcheck:
	@rm -rf $(XCHECK_DIR)
	@test -f $(GATE_NETLIST) || { echo "xcheck: FAIL no netlist $(GATE_NETLIST)"; exit 1; }
	@$(call gate_sim,$(XCHECK_DIR),$(GATE_NETLIST),xcheck_tb,tb/gate/xcheck_tb.sv,tb/gate); status=$$?; \
	  $(call gate_sim_log,$(XCHECK_DIR),14); \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(XCHECK_DIR)/sim.log; then \
	    echo "xcheck: FAIL (exit $$status)"; exit 1; fi

# $(1) netlist, $(2) chain file, $(3) mutant name, $(4) a line that the table must print
define expect_table_failure
@if $(call chain_table,$(1),$(2),$(MUTANT_DIR)/$(3)_table) > $(MUTANT_DIR)/$(3)_table.log 2>&1 \
  || ! grep -qE '$(4)' $(MUTANT_DIR)/$(3)_table.log; then \
  tail -5 $(MUTANT_DIR)/$(3)_table.log; echo "$(3): the chain table did not fail as it must"; exit 1; \
else grep 'FAIL' $(MUTANT_DIR)/$(3)_table.log; echo "$(3): the chain table failed, as it must"; fi
endef

# $(1) run folder, $(2) netlist, $(3) testbench top and file stem, $(4) include folder,
# $(5) a line of the testbench that the fault must bring. The run must fail with it.
define expect_gate_failure
@$(call gate_sim,$(1),$(2),$(3),tb/gate/$(3).sv,$(4)); status=$$?; \
  $(call gate_sim_log,$(1),14); \
  if [ $$status -eq 0 ] || ! grep -qE '$(5)' $(1)/sim.log; then \
    echo "$(notdir $(1)): the check did not fail as it must (exit $$status)"; exit 1; \
  else echo "$(notdir $(1)): the check failed, as it must"; fi
endef

# A chain file with a wrong length and a netlist with a cut link must stop the chain
# table, and the cut link must fail the shift with the good netlist's table. A flop
# without scan enable passes the table but must fail the shift. An inverter put into a
# chain must turn up as odd parity, pass the shift with it and fail it without.
test-scan-shift: scan-shift
	@rm -rf $(MUTANT_DIR)/long* $(MUTANT_DIR)/cut* $(MUTANT_DIR)/no_enable* $(MUTANT_DIR)/inverter*
	@mkdir -p $(MUTANT_DIR)
	awk '$$1 == "chain" && $$2 == 2 { $$6 = $$6 + 1 } { print }' $(GATE_CHAINS) > $(MUTANT_DIR)/long.chains
	$(call expect_table_failure,$(GATE_NETLIST),$(MUTANT_DIR)/long.chains,long,FAIL chain 2 length)

	$(call netlist_mutant,cut,--cut-link 3 700)
	$(call expect_table_failure,$(MUTANT_DIR)/cut.v,$(GATE_CHAINS),cut,FAIL chain 3)
	$(call expect_gate_failure,$(MUTANT_DIR)/cut,$(MUTANT_DIR)/cut.v,scan_shift_tb,$(SCAN_DIR),^scan shift: chain 3 .* FAIL$$)

	$(call netlist_mutant,no_enable,--drop-scan-enable 5 100)
	$(call chain_table,$(MUTANT_DIR)/no_enable.v,$(GATE_CHAINS),$(MUTANT_DIR)/no_enable)
	$(call expect_gate_failure,$(MUTANT_DIR)/no_enable,$(MUTANT_DIR)/no_enable.v,scan_shift_tb,$(MUTANT_DIR)/no_enable,^scan shift: chain 5 .* FAIL$$)

	$(call netlist_mutant,inverter,--add-inverter 7 200)
	$(call chain_table,$(MUTANT_DIR)/inverter.v,$(GATE_CHAINS),$(MUTANT_DIR)/inverter)
	@grep -qE '^7 +pkt_clk +[0-9]+ +1 ' $(MUTANT_DIR)/inverter/chains.txt || { echo "inverter: parity of chain 7 is not odd"; exit 1; }
	@$(call gate_sim,$(MUTANT_DIR)/inverter,$(MUTANT_DIR)/inverter.v,scan_shift_tb,tb/gate/scan_shift_tb.sv,$(MUTANT_DIR)/inverter); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(MUTANT_DIR)/inverter/sim.log; then \
	    $(call gate_sim_log,$(MUTANT_DIR)/inverter,14); echo "inverter: the shift failed with odd parity"; exit 1; \
	  else echo "inverter: the shift passed with odd parity on chain 7"; fi
	$(call expect_gate_failure,$(MUTANT_DIR)/inverter_even,$(MUTANT_DIR)/inverter.v,scan_shift_tb,$(SCAN_DIR),^scan shift: chain 7 .* FAIL$$)

# A flop of fe_freq_word without its reset must leave that output unknown, and a
# winner_bin flop without its reset must leave the STATUS report with unknown bits.
test-xcheck: xcheck
	@rm -rf $(MUTANT_DIR)/freq_word* $(MUTANT_DIR)/winner*
	$(call netlist_mutant,freq_word,--drop-reset-port fe_freq_word[0])
	$(call expect_gate_failure,$(MUTANT_DIR)/freq_word,$(MUTANT_DIR)/freq_word.v,xcheck_tb,tb/gate,xcheck: fe_freq_word is)

	$(call netlist_mutant,winner,--drop-reset-flop 'u_bin_comb.winner_bin[3]$$_DFFE_PP0P_')
	$(call expect_gate_failure,$(MUTANT_DIR)/winner,$(MUTANT_DIR)/winner.v,xcheck_tb,tb/gate,xcheck: report word 2 .* has unknown bits)

# Gate-level checks of the placed netlist and their bad inputs
.PHONY: gate-checks
gate-checks: scan-shift xcheck test-scan-shift test-xcheck

# Sign-off of both revisions, then the project's own checks on their final layouts.
# Every part runs whatever the verdict of the one before, and any failure fails the target.
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_CHAINS := $(LAYOUT_DIR)/7_scan_stitch.chains

.PHONY: signoff signoff-eco own-checks final-gate-checks

signoff-eco: eco
	$(MAKE) eco-synth
	signoff run $(SIGNOFF_CONFIG) -D variant=eco

final-gate-checks: $(FINAL_NETLIST)
	$(MAKE) scan-shift GATE_NETLIST=$(FINAL_NETLIST) GATE_CHAINS=$(FINAL_CHAINS) GATE_BUILD=build/gate_final
	$(MAKE) xcheck GATE_NETLIST=$(FINAL_NETLIST) GATE_BUILD=build/gate_final

own-checks:
	@status=0; \
	for target in check-floorplan test-floorplan-check test-timing-check test-clock-tree-check \
	    final-gate-checks gate-checks eco-checks; do \
	  $(MAKE) $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; exit $$status

signoff:
	@status=0; \
	for target in signoff-base signoff-eco own-checks handoff-views handoff-eco; do \
	  $(MAKE) $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

# Hand-off views of a final layout: GDS, LEF, Liberty and SPEF of each corner,
# netlist, SDC and pin order. views-only reads a layout that is already built,
# so that the ECO revision's views never call the base revision's stages.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RCX_ss_100C_1v60 := $(RCX_MAX)
VIEW_RCX_tt_025C_1v80 := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 := $(RCX_MIN)
VIEW_LIB_ss_100C_1v60 := $(LIB_SLOW)
VIEW_LIB_tt_025C_1v80 := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff_n40C_1v95 := $(LIB_FAST)
VIEW_LAYOUT ?= $(LAYOUT_DIR)
VIEW_DIR ?= $(HANDOFF_DIR)
VIEW_LOGS ?= $(LOG_DIR)

views-only:
	@test -f $(VIEW_LAYOUT)/final.odb || { echo "no final layout in $(VIEW_LAYOUT)"; exit 1; }
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    ss_100C_1v60) lib=$(VIEW_LIB_ss_100C_1v60); rcx=$(VIEW_RCX_ss_100C_1v60) ;; \
	    tt_025C_1v80) lib=$(VIEW_LIB_tt_025C_1v80); rcx=$(VIEW_RCX_tt_025C_1v80) ;; \
	    ff_n40C_1v95) lib=$(VIEW_LIB_ff_n40C_1v95); rcx=$(VIEW_RCX_ff_n40C_1v95) ;; \
	  esac; \
	  echo "views of $(VIEW_LAYOUT) at $$corner"; \
	  STAGE_IN=$(VIEW_LAYOUT)/final.odb VIEW_DIR=$(VIEW_DIR) VIEW_OUT=$(VIEW_DIR)/$(TOP)_$$corner VIEW_CORNER=$$corner \
	    VIEW_LIB=$$lib VIEW_RCX=$$rcx $(call pnr_command,flow/views.tcl,$(VIEW_LOGS)/views_$$corner.log); \
	done
	python3 flow/pin_order.py $(VIEW_LAYOUT)/final.def --out $(VIEW_DIR)/pin_order.txt
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_LAYOUT)/final.v $(VIEW_DIR)/
	cp constraints/*.sdc $(VIEW_DIR)/
	@ls $(VIEW_DIR)

handoff-views: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	$(MAKE) views-only

handoff-eco: eco
	$(MAKE) views-only VIEW_LAYOUT=build/isonzo-eco/layout VIEW_DIR=build/isonzo-eco/handoff VIEW_LOGS=build/isonzo-eco/logs

.PHONY: views-only handoff-views handoff-eco
