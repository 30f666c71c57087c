# Verification targets: model self-test, unit benches, sign-off of the sources, CI

UNIT_BUILD := build/unit
UNIT_BENCHES := async_fifo_tb clock_gate_tb sram_512x32_tb sync_2ff_tb pkt_if_tb fe_decim_tb pss_corr_tb \
  freq_comb_tb front_chain_tb bin_comb_tb acq_ctrl_tb fft_engine_tb ssb_capture_tb fifo_reset_tb track_filter_tb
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

CI_STEPS := model-test unit check-reset-crossing test-reset-crossing-check bench-signoff check-pin-docs test-pin-docs ci-flow gate-checks test-power-breakdown

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# Registers without reset that the other clock domain reads must not move on logic that
# an asynchronous reset changes, checked on the RTL elaborated into a generic netlist.
RESET_CROSSING_BUILD ?= build/reset_crossing
RESET_CROSSING_LIBS = $(LIB_SLOW) $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)
RESET_CROSSING_BAD := tests/cases/reset_crossing_bad
reset_crossing = python3 -B checks/reset_crossing.py --netlist $(1)/design.json --top $(TOP) --clock core_clk --clock pkt_clk

.PHONY: check-reset-crossing test-reset-crossing-check

check-reset-crossing:
	@mkdir -p $(RESET_CROSSING_BUILD)/design
	@printf '%s\n' $(RTL_FILES) > $(RESET_CROSSING_BUILD)/design/files.f
	@$(call elaborate_json,$(RESET_CROSSING_BUILD)/design,$(RESET_CROSSING_LIBS))
	@$(call reset_crossing,$(RESET_CROSSING_BUILD)/design) > $(RESET_CROSSING_BUILD)/design/check.log; status=$$?; \
	  cat $(RESET_CROSSING_BUILD)/design/check.log; exit $$status

# The FIFO as it was before its writes were staged must fail, on its storage and on
# its write pointer in both directions.
test-reset-crossing-check:
	@mkdir -p $(RESET_CROSSING_BUILD)/bad
	@printf '%s\n' $(patsubst rtl/async_fifo.sv,$(RESET_CROSSING_BAD)/async_fifo.sv,$(RTL_FILES)) > $(RESET_CROSSING_BUILD)/bad/files.f
	@grep -qx '$(RESET_CROSSING_BAD)/async_fifo.sv' $(RESET_CROSSING_BUILD)/bad/files.f || { echo "the bad FIFO is not in the file list"; exit 1; }
	@$(call elaborate_json,$(RESET_CROSSING_BUILD)/bad,$(RESET_CROSSING_LIBS))
	@if $(call reset_crossing,$(RESET_CROSSING_BUILD)/bad) > $(RESET_CROSSING_BUILD)/bad/check.log 2>&1; then \
	  echo "reset crossing check passed the unstaged FIFO"; exit 1; \
	fi; \
	for register in u_report_fifo.storage u_report_fifo.write_gray u_command_fifo.storage u_command_fifo.write_gray; do \
	  grep -q "^FINDING u_pkt_if.$$register" $(RESET_CROSSING_BUILD)/bad/check.log || { \
	    tail -5 $(RESET_CROSSING_BUILD)/bad/check.log; echo "reset crossing check did not name $$register"; exit 1; }; \
	done; \
	echo "reset crossing check failed the unstaged FIFO, as it must: $$(grep -m1 '^reset crossing: FAIL' $(RESET_CROSSING_BUILD)/bad/check.log)"

# Pin documents from the pin table, and the table against an abstract LEF
HANDOFF_DIR := $(BUILD)/handoff
PIN_DOCS := doc/pin_order.rst doc/pin_edges.rst doc/pin_buses.rst
PIN_DOCS_BUILD := $(BUILD)/pin_docs
PIN_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
# $(1) table, $(2) folder of the documents. They name the committed table whichever is read.
pin_docs = python3 -B flow/pin_order.py --table $(1) --source flow/pins.csv \
  --doc $(2)/pin_order.rst --edges $(2)/pin_edges.rst --buses $(2)/pin_buses.rst

.PHONY: pin-docs check-pin-docs test-pin-docs check-pin-table test-pin-table

handoff: handoff-views

pin-docs:
	$(call pin_docs,$(PIN_TABLE),doc)

check-pin-docs:
	@rm -rf $(PIN_DOCS_BUILD)/new && mkdir -p $(PIN_DOCS_BUILD)/new
	$(call pin_docs,$(PIN_TABLE),$(PIN_DOCS_BUILD)/new)
	@status=0; for doc in $(PIN_DOCS); do \
	  diff -u $$doc $(PIN_DOCS_BUILD)/new/$${doc##*/} || status=1; done > $(PIN_DOCS_BUILD)/docs.diff; \
	if [ $$status -eq 0 ]; then echo "pin documents: equal to what the generator gives from $(PIN_TABLE)"; \
	else head -20 $(PIN_DOCS_BUILD)/docs.diff; \
	  echo "pin documents: FAIL, they differ from what the generator gives from $(PIN_TABLE) (make pin-docs)"; exit 1; fi

# The comparison must fail on a table with fe_valid moved east by one met2 track
# (0.46 um), whose documents were not written again.
test-pin-docs:
	@mkdir -p $(PIN_DOCS_BUILD)
	awk -F, -v OFS=, '$$1 == "fe_valid" { $$4 = sprintf("%.3f", $$4 + 0.46) } { print }' $(PIN_TABLE) > $(PIN_DOCS_BUILD)/moved.csv
	@! cmp -s $(PIN_TABLE) $(PIN_DOCS_BUILD)/moved.csv || { echo "the bad table is not changed"; exit 1; }
	@if $(MAKE) -s check-pin-docs PIN_TABLE=$(PIN_DOCS_BUILD)/moved.csv > $(PIN_DOCS_BUILD)/moved.log 2>&1; then \
	  echo "pin document check passed documents of a table with a moved pin"; exit 1; \
	elif ! grep -q 'FAIL, they differ' $(PIN_DOCS_BUILD)/moved.log; then \
	  tail -5 $(PIN_DOCS_BUILD)/moved.log; echo "pin document check stopped without judging the documents"; exit 1; \
	else echo "pin document check failed the table with a moved pin, as it must: $$(grep -m1 '^+[0-9].*fe_valid' $(PIN_DOCS_BUILD)/moved.log)"; fi

check-pin-table:
	python3 -B flow/pin_table.py --table $(PIN_TABLE) --lef $(PIN_LEF)

# The comparison must fail on the LEF with ts_strobe moved north by one met3 track (0.68 um).
test-pin-table:
	@mkdir -p $(PIN_DOCS_BUILD)
	awk '/^  PIN ts_strobe$$/{ pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.68); $$5 = sprintf("%.3f", $$5 + 0.68); pin = 0 } { print }' \
	  $(PIN_LEF) > $(PIN_DOCS_BUILD)/moved.lef
	@! cmp -s $(PIN_LEF) $(PIN_DOCS_BUILD)/moved.lef || { echo "the bad LEF is not changed"; exit 1; }
	@if python3 -B flow/pin_table.py --table $(PIN_TABLE) --lef $(PIN_DOCS_BUILD)/moved.lef > $(PIN_DOCS_BUILD)/moved_lef.log 2>&1; then \
	  echo "pin table check passed a LEF with a moved pin"; exit 1; \
	elif ! grep -q '^FAIL pins: pin ts_strobe' $(PIN_DOCS_BUILD)/moved_lef.log; then \
	  tail -5 $(PIN_DOCS_BUILD)/moved_lef.log; echo "pin table check stopped without naming the moved pin"; exit 1; \
	else echo "pin table check failed the LEF with a moved pin, as it must: $$(grep -m1 '^FAIL pins: pin ts_strobe' $(PIN_DOCS_BUILD)/moved_lef.log)"; fi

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
FINAL_CHAINS := $(LAYOUT_DIR)/15_spares.chains

.PHONY: signoff signoff-eco own-checks final-gate-checks

signoff-eco: eco
	$(MAKE) eco-synth
	signoff run $(SIGNOFF_CONFIG) -D variant=eco

final-gate-checks: $(FINAL_NETLIST)
	$(MAKE) scan-shift GATE_NETLIST=$(FINAL_NETLIST) GATE_CHAINS=$(FINAL_CHAINS) GATE_BUILD=build/gate_final
	$(MAKE) xcheck GATE_NETLIST=$(FINAL_NETLIST) GATE_BUILD=build/gate_final

own-checks:
	@status=0; \
	for target in check-floorplan check-final-pins test-floorplan-check test-pin-order-check test-timing-check check-clock-tree-ff test-clock-tree-check \
	    check-sram-pins test-sram-pins-check check-reset-tree check-spare-clocks test-spare-clocks-check \
	    final-gate-checks gate-checks eco-checks; do \
	  $(MAKE) $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; exit $$status

signoff:
	@status=0; \
	for target in signoff-base signoff-eco own-checks handoff-views handoff-eco; do \
	  $(MAKE) $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

# Hand-off views of a final layout: GDS, abstract LEF, both netlists, and the SPEF,
# Liberty and resolved SDC of each corner, with the pin order, a read-back of every view
# and a manifest. views-only reads a layout that is already built, so that the ECO
# revision's views never call the base revision's stages.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_RCX_ss_100C_1v60 := $(RCX_MAX)
VIEW_RCX_tt_025C_1v80 := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 := $(RCX_MIN)
VIEW_LIB_ss_100C_1v60 := $(LIB_SLOW)
VIEW_LIB_tt_025C_1v80 := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff_n40C_1v95 := $(LIB_FAST)
VIEW_SDC_func := $(SDC)
VIEW_SDC_shift := $(SDC_SHIFT)
VIEW_LAYOUT ?= $(LAYOUT_DIR)
VIEW_DIR ?= $(HANDOFF_DIR)
VIEW_LOGS ?= $(LOG_DIR)
VIEW_REVISION ?= base
VIEW_SIGNOFF ?= build/signoff/isonzo-base/report.json
VIEW_STARTED := $(shell date -u +%Y%m%dT%H%M%SZ)
VIEW_RUN ?= handoff-$(VIEW_REVISION)-$(VIEW_STARTED)
VIEW_MACROS ?= 9
VIEW_THREADS ?= 4
# The resolved SDC names the reference register that the layout tool found nearest the mean
# clock arrival, and sign-off picks its own in its run. On the base layout the two picks
# moved the worst slack by at most 0.5 ps, and the check allows 1 ps.
VIEW_TOLERANCE_NS ?= 0.001
VIEW_WORK = $(VIEW_DIR)/../handoff_work
VIEW_SCRIPT_ENV = TOP=$(TOP) THREADS=$(VIEW_THREADS) STAGE_IN=$(VIEW_LAYOUT)/final.odb VIEW_DEF=$(VIEW_LAYOUT)/final.def

.PHONY: views-only views-readback handoff-views handoff-eco test-handoff-checks insertion-doc

# $(1) corner. The three extractions run side by side, one thread each.
view_spef = VIEW_DEF=$(VIEW_LAYOUT)/final.def VIEW_RCX=$(VIEW_RCX_$(1)) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef openroad -exit -no_splash -threads 1 flow/extract.tcl > $(VIEW_LOGS)/extract_$(1).log 2>&1 & jobs="$$jobs $$!";

# $(1) mode, $(2) corner
define view_sdc
$(VIEW_SCRIPT_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(2).spef \
  VIEW_MODE_SDC=$(VIEW_SDC_$(1)) VIEW_SDC=$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc \
  $(call pnr_command,flow/write_sdc.tcl,$(VIEW_LOGS)/write_sdc_$(1)_$(2).log)

endef

# $(1) corner
define view_model
$(VIEW_SCRIPT_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) VIEW_LIB=$(VIEW_LIB_$(1)) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef \
  VIEW_SDC=$(VIEW_DIR)/$(TOP)_func_$(1).sdc VIEW_OUT=$(VIEW_DIR)/$(TOP)_$(1) \
  $(call pnr_command,flow/views.tcl,$(VIEW_LOGS)/views_$(1).log)

endef

# $(1) corner: insertion delay of each clock, each corner in a session of its own
define view_latency
STAGE_IN=$(VIEW_LAYOUT)/final.odb REPORT_LIB=$(VIEW_LIB_$(1)) REPORT_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef REPORT_CORNER=$(1) \
  $(call pnr_command,flow/clock_latency.tcl,$(VIEW_LOGS)/latency_$(1).log)

endef

views-only:
	@for file in final.odb final.def final.gds final.v final.pg.v; do \
	  test -f $(VIEW_LAYOUT)/$$file || { echo "no $$file in $(VIEW_LAYOUT)"; exit 1; }; done
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS) $(VIEW_WORK)
	@jobs=""; $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) \
	  status=0; for job in $$jobs; do wait $$job || status=1; done; \
	  for corner in $(VIEW_CORNERS); do grep -q '^\*D_NET' $(VIEW_DIR)/$(TOP)_$$corner.spef 2> /dev/null \
	    || { tail -5 $(VIEW_LOGS)/extract_$$corner.log; echo "extraction at $$corner: FAIL"; status=1; }; done; \
	  exit $$status
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_sdc,$(mode),$(corner))))
	$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner)))
	$(foreach corner,$(VIEW_CORNERS),$(call view_latency,$(corner)))
	python3 flow/insertion_table.py $(foreach corner,$(VIEW_CORNERS),$(VIEW_LOGS)/latency_$(corner).log) --out $(VIEW_DIR)/insertion_table.rst
	python3 flow/pin_order.py $(VIEW_LAYOUT)/final.def --out $(VIEW_DIR)/pin_order.txt
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_LAYOUT)/final.v $(VIEW_LAYOUT)/final.pg.v $(VIEW_DIR)/
	@status=0; $(MAKE) views-readback VIEW_RUN=$(VIEW_RUN) || status=1; \
	  $(MAKE) test-handoff-checks || status=1; \
	  $(call write_manifest,$(VIEW_DIR)); echo "wrote $(VIEW_DIR)/MANIFEST.csv"; exit $$status

handoff-views: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	$(MAKE) views-only
	@cmp -s doc/insertion_table.rst $(HANDOFF_DIR)/insertion_table.rst \
	  || { diff doc/insertion_table.rst $(HANDOFF_DIR)/insertion_table.rst; echo "doc/insertion_table.rst differs from the hand-off's (make insertion-doc)"; exit 1; }
	@echo "insertion table: the integration notes' table equals the hand-off's"
	@sed '0,/^ss_100C_1v60   core_clk/s/^\(ss_100C_1v60   core_clk  \)[0-9.]*/\19.999/' doc/insertion_table.rst > $(VIEW_WORK)/insertion_moved.rst
	@if cmp -s $(VIEW_WORK)/insertion_moved.rst $(HANDOFF_DIR)/insertion_table.rst; then \
	  echo "insertion table check passed a table with a changed figure"; exit 1; \
	else echo "insertion table check failed a table with a changed figure, as it must"; fi

# The integration notes' insertion table, from the base's hand-off
insertion-doc:
	cp $(HANDOFF_DIR)/insertion_table.rst doc/insertion_table.rst

handoff-eco: eco
	$(MAKE) views-only VIEW_LAYOUT=build/isonzo-eco/layout VIEW_DIR=build/isonzo-eco/handoff \
	  VIEW_LOGS=build/isonzo-eco/logs VIEW_REVISION=eco VIEW_SIGNOFF=build/signoff/isonzo-eco/report.json

# Read-back of every view in fresh sessions. Each step prints PASS or FAIL lines, and a
# step that stops without one counts as failed. The boundary session sets the budgets at
# the clock ports, because their reference registers are inside the block, so its slacks
# are printed and not judged.
VIEW_BOUNDARY_NOTE := Boundary slacks count the port budgets from the clock ports, not from the block's mean clock arrival, and are not judged.

# $(1) what was read, $(2) log; after a command whose exit status is in $$status
define readback_record
grep -E '^(PASS|FAIL) ' $(2) >> $(VIEW_WORK)/results.txt; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(2); then echo "FAIL $(1): stopped with exit $$status, see $(2)" >> $(VIEW_WORK)/results.txt; fi; \
if ! grep -qE '^(PASS|FAIL) ' $(2); then echo "FAIL $(1): no result, see $(2)" >> $(VIEW_WORK)/results.txt; fi
endef

# $(1) mode, $(2) corner, $(3) folder of the SDC, $(4) folder of the log. The read-back
# knows neither the helper nor the project's procs.
readback_sdc_session = env -u SIGNOFF_SDC_DIR VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_DEF=$(VIEW_LAYOUT)/final.def VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(2).spef VIEW_SDC=$(3)/$(TOP)_$(1)_$(2).sdc openroad -exit -no_splash -threads 1 flow/readback_sdc.tcl > $(4)/readback_sdc_$(1)_$(2).log 2>&1 & jobs="$$jobs $$!";

# $(1) corner
define readback_boundary
@mkdir -p $(VIEW_WORK)/$(1)
@status=0; python3 -B checks/boundary_views.py --lef $(VIEW_DIR)/$(TOP).lef --macro $(TOP) --sdc $(VIEW_DIR)/$(TOP)_func_$(1).sdc \
  --wrapper $(VIEW_WORK)/$(1)/wrapper.v --boundary-sdc $(VIEW_WORK)/$(1)/boundary.sdc > $(VIEW_LOGS)/readback_boundary_$(1).log 2>&1 \
  && TOP=$(TOP) THREADS=$(VIEW_THREADS) VIEW_LEF=$(VIEW_DIR)/$(TOP).lef VIEW_LIB=$(VIEW_LIB_$(1)) VIEW_MODEL=$(VIEW_DIR)/$(TOP)_$(1).lib \
  VIEW_WRAPPER=$(VIEW_WORK)/$(1)/wrapper.v VIEW_PINS=$(VIEW_WORK)/$(1)/lef_pins.txt VIEW_BOUNDARY_SDC=$(VIEW_WORK)/$(1)/boundary.sdc \
  $(call pnr_status,flow/readback_boundary.tcl,$(VIEW_LOGS)/readback_boundary_$(1).tcl.log) || status=$$?; \
  cat $(VIEW_LOGS)/readback_boundary_$(1).tcl.log >> $(VIEW_LOGS)/readback_boundary_$(1).log 2> /dev/null; \
  faults=$$($(call sdc_faults,$(VIEW_LOGS)/readback_boundary_$(1).log)); \
  [ "$$faults" = 0 ] || echo "FAIL boundary SDC at $(1): $$faults warnings or errors while reading" >> $(VIEW_WORK)/results.txt; \
  $(call readback_record,LEF and Liberty at $(1),$(VIEW_LOGS)/readback_boundary_$(1).log)

endef

# $(1) netlist, $(2) 1 where every supply pin must be on a net
define readback_netlist
@status=0; TOP=$(TOP) THREADS=$(VIEW_THREADS) VIEW_MACROS=$(VIEW_MACROS) VIEW_SUPPLIES=$(2) VIEW_NETLIST=$(VIEW_DIR)/$(1) \
  $(call pnr_status,flow/readback_netlist.tcl,$(VIEW_LOGS)/readback_$(1).log) || status=$$?; \
  $(call readback_record,netlist $(1),$(VIEW_LOGS)/readback_$(1).log)

endef

views-readback:
	@rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK) $(VIEW_LOGS) && touch $(VIEW_WORK)/results.txt
	@$(foreach mode,$(VIEW_MODES),jobs=""; $(foreach corner,$(VIEW_CORNERS),$(call readback_sdc_session,$(mode),$(corner),$(VIEW_DIR),$(VIEW_LOGS))) \
	  for job in $$jobs; do wait $$job; done;) true
	@status=0; python3 -B checks/sdc_readback.py --sdc-dir $(VIEW_DIR) --logs $(VIEW_LOGS) --report $(VIEW_SIGNOFF) --top $(TOP) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE_NS) > $(VIEW_LOGS)/readback_sdc.log 2>&1 || status=$$?; \
	  $(call readback_record,resolved SDC,$(VIEW_LOGS)/readback_sdc.log)
	$(foreach corner,$(VIEW_CORNERS),$(call readback_boundary,$(corner)))
	$(call readback_netlist,final.v,0)
	$(call readback_netlist,final.pg.v,1)
	@status=0; $(PYTHON_EXE) -B checks/gds_pins.py --gds $(VIEW_DIR)/final.gds --lef $(VIEW_DIR)/$(TOP).lef --top $(TOP) \
	  > $(VIEW_LOGS)/readback_gds.log 2>&1 || status=$$?; \
	  $(call readback_record,GDS,$(VIEW_LOGS)/readback_gds.log)
	@status=0; python3 -B flow/pin_table.py --table $(PIN_TABLE) --lef $(VIEW_DIR)/$(TOP).lef \
	  > $(VIEW_LOGS)/readback_pins.log 2>&1 || status=$$?; \
	  $(call readback_record,pin table,$(VIEW_LOGS)/readback_pins.log)
	@{ echo "Read-back of the $(VIEW_REVISION) hand-off views of $(VIEW_LAYOUT), run $(VIEW_RUN)"; echo; \
	  cat $(VIEW_WORK)/results.txt; echo; sed -n '/^Worst slack/,$$p' $(VIEW_LOGS)/readback_sdc.log; echo; \
	  echo "$(VIEW_BOUNDARY_NOTE)"; } > $(VIEW_DIR)/readback.txt
	@cat $(VIEW_DIR)/readback.txt
	@if grep -q '^FAIL ' $(VIEW_WORK)/results.txt; then echo "hand-off read-back: FAIL"; exit 1; \
	  else echo "hand-off read-back: every view read"; fi

# $(1) folder. Every file but the manifest itself, with the commit of the sources.
define write_manifest
commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo +dirty); \
{ echo "file,revision,kind,corner,mode,sha256,commit,run"; \
  for path in $(1)/*; do \
    file=$${path##*/}; stem=$${file#$(TOP)_}; corner=-; mode=-; \
    case $$file in \
      MANIFEST.csv) continue ;; \
      final.gds) kind=gds ;; \
      $(TOP).lef) kind=abstract_lef ;; \
      final.v) kind=netlist ;; \
      final.pg.v) kind=netlist_with_supplies ;; \
      *.lib) kind=liberty; corner=$${stem%.lib} ;; \
      *.spef) kind=spef; corner=$${stem%.spef} ;; \
      *.sdc) kind=sdc; mode=$${stem%%_*}; corner=$${stem#*_}; corner=$${corner%.sdc} ;; \
      pin_order.txt) kind=pin_order ;; \
      readback.txt) kind=readback ;; \
      *) kind=unlisted ;; \
    esac; \
    echo "$$file,$(VIEW_REVISION),$$kind,$$corner,$$mode,$$(sha256sum $$path | cut -d' ' -f1),$$commit,$(VIEW_RUN)"; \
  done; } > $(1)/MANIFEST.csv
endef

# Every read-back must fail once on a bad copy of its view: an SDC with a changed clock
# uncertainty, an SDC that still calls the helper, a sign-off report without the figure,
# a GDS without a pin, a LEF without a pin, a LEF with a moved pin and a netlist with a cell
# that no library has.
VIEW_BAD = $(VIEW_WORK)/bad
VIEW_BAD_CORNER := ss_100C_1v60
VIEW_BAD_SDC = $(VIEW_BAD)/sdc/$(TOP)_func_$(VIEW_BAD_CORNER).sdc
sdc_judge = python3 -B checks/sdc_readback.py --top $(TOP) --modes func --corners $(VIEW_BAD_CORNER) --tolerance $(VIEW_TOLERANCE_NS)

# $(1) name of the bad input, $(2) log of the check, $(3) a line that the check must print.
# The check has just run, with its exit status in $$status.
define expect_view_failure
if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; \
elif ! grep -qE '$(3)' $(2); then tail -5 $(2); echo "$(1): the check stopped without naming the fault"; exit 1; \
else echo "$(1): the check failed, as it must: $$(grep -m1 -E '$(3)' $(2))"; fi
endef

test-handoff-checks:
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/sdc $(VIEW_BAD)/logs $(VIEW_BAD)/figure
	sed 's/^set_clock_uncertainty -setup 0.360000 core_clk$$/set_clock_uncertainty -setup 0.370000 core_clk/' \
	  $(VIEW_DIR)/$(TOP)_func_$(VIEW_BAD_CORNER).sdc > $(VIEW_BAD_SDC)
	@! cmp -s $(VIEW_BAD_SDC) $(VIEW_DIR)/$(TOP)_func_$(VIEW_BAD_CORNER).sdc || { echo "the bad SDC is not changed"; exit 1; }
	@jobs=""; $(call readback_sdc_session,func,$(VIEW_BAD_CORNER),$(VIEW_BAD)/sdc,$(VIEW_BAD)/logs) wait $$jobs
	@status=0; $(sdc_judge) --sdc-dir $(VIEW_BAD)/sdc --logs $(VIEW_BAD)/logs --report $(VIEW_SIGNOFF) \
	  > $(VIEW_BAD)/changed.log 2>&1 || status=$$?; \
	  $(call expect_view_failure,SDC with a changed uncertainty,$(VIEW_BAD)/changed.log,^FAIL sdc .*worst setup slack)
	@{ cat $(VIEW_DIR)/$(TOP)_func_$(VIEW_BAD_CORNER).sdc; echo 'set_input_delay {*}[at_mean_arrival core_clk] -max 7.8 [get_ports fe_valid]'; } \
	  > $(VIEW_BAD_SDC)
	@status=0; $(sdc_judge) --sdc-dir $(VIEW_BAD)/sdc --logs $(VIEW_BAD)/logs --report $(VIEW_SIGNOFF) --standard-only \
	  > $(VIEW_BAD)/helper.log 2>&1 || status=$$?; \
	  $(call expect_view_failure,SDC that calls the helper,$(VIEW_BAD)/helper.log,^FAIL sdc .*at_mean_arrival)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["setup_slack_func_$(VIEW_BAD_CORNER)_ns"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(VIEW_SIGNOFF) $(VIEW_BAD)/figure/report.json
	@status=0; $(sdc_judge) --sdc-dir $(VIEW_DIR) --logs $(VIEW_LOGS) --report $(VIEW_BAD)/figure/report.json \
	  > $(VIEW_BAD)/figure.log 2>&1 || status=$$?; \
	  $(call expect_view_failure,sign-off report without the figure,$(VIEW_BAD)/figure.log,^FAIL sdc .*has no figure setup_slack_func)
	$(PYTHON_EXE) -B checks/gds_pins.py --gds $(VIEW_DIR)/final.gds --lef $(VIEW_DIR)/$(TOP).lef --top $(TOP) \
	  --remove-pin 'fe_q[3]' --out $(VIEW_BAD)/no_pin.gds
	@status=0; $(PYTHON_EXE) -B checks/gds_pins.py --gds $(VIEW_BAD)/no_pin.gds --lef $(VIEW_DIR)/$(TOP).lef --top $(TOP) \
	  > $(VIEW_BAD)/gds.log 2>&1 || status=$$?; \
	  $(call expect_view_failure,GDS without a pin,$(VIEW_BAD)/gds.log,^FAIL gds .*pin fe_q\[3\])
	awk '/^  PIN fe_q\[3\]$$/{ skip = 1 } !skip { print } /^  END fe_q\[3\]$$/{ skip = 0 }' $(VIEW_DIR)/$(TOP).lef > $(VIEW_BAD)/$(TOP).lef
	@mkdir -p $(VIEW_BAD)/boundary
	@status=0; python3 -B checks/boundary_views.py --lef $(VIEW_BAD)/$(TOP).lef --macro $(TOP) \
	  --sdc $(VIEW_DIR)/$(TOP)_func_$(VIEW_BAD_CORNER).sdc --wrapper $(VIEW_BAD)/boundary/wrapper.v \
	  --boundary-sdc $(VIEW_BAD)/boundary/boundary.sdc > $(VIEW_BAD)/boundary.log 2>&1 \
	  && TOP=$(TOP) THREADS=$(VIEW_THREADS) VIEW_LEF=$(VIEW_BAD)/$(TOP).lef VIEW_LIB=$(VIEW_LIB_$(VIEW_BAD_CORNER)) \
	  VIEW_MODEL=$(VIEW_DIR)/$(TOP)_$(VIEW_BAD_CORNER).lib VIEW_WRAPPER=$(VIEW_BAD)/boundary/wrapper.v \
	  VIEW_PINS=$(VIEW_BAD)/boundary/lef_pins.txt VIEW_BOUNDARY_SDC=$(VIEW_BAD)/boundary/boundary.sdc \
	  $(call pnr_status,flow/readback_boundary.tcl,$(VIEW_BAD)/boundary.tcl.log) || status=$$?; \
	  cat $(VIEW_BAD)/boundary.tcl.log >> $(VIEW_BAD)/boundary.log; \
	  if grep -q '^FAIL ' $(VIEW_BAD)/boundary.log; then status=1; fi; \
	  $(call expect_view_failure,LEF without a pin,$(VIEW_BAD)/boundary.log,^FAIL lef/liberty .*fe_q\[3\])
	$(MAKE) -s test-pin-table PIN_LEF=$(VIEW_DIR)/$(TOP).lef PIN_DOCS_BUILD=$(VIEW_BAD)/pins
	sed '0,/^ sky130_fd_sc_hd__buf_2 /s// sky130_fd_sc_hd__buf_99 /' $(VIEW_DIR)/final.v > $(VIEW_BAD)/final.v
	@! cmp -s $(VIEW_BAD)/final.v $(VIEW_DIR)/final.v || { echo "the bad netlist is not changed"; exit 1; }
	@status=0; TOP=$(TOP) THREADS=$(VIEW_THREADS) VIEW_MACROS=$(VIEW_MACROS) VIEW_SUPPLIES=0 VIEW_NETLIST=$(VIEW_BAD)/final.v \
	  $(call pnr_status,flow/readback_netlist.tcl,$(VIEW_BAD)/netlist.log) || status=$$?; \
	  $(call expect_view_failure,netlist with an unknown cell,$(VIEW_BAD)/netlist.log,buf_99)

# The power breakdown reads a small table, and must stop on a row whose power it cannot parse.
POWER_TEST := build/power_breakdown
.PHONY: test-power-breakdown
test-power-breakdown:
	@mkdir -p $(POWER_TEST)
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(POWER_TEST)/good.tsv
	@printf 'u_bins0.u_sram\tsky130_sram_2kbyte_1rw1r_32x512_8\t0\t0\t0\t2.3e-3\n' >> $(POWER_TEST)/good.tsv
	@printf 'clkbuf_0_core_clk\tsky130_fd_sc_hd__clkbuf_16\t0\t0\t0\t1.0e-4\n' >> $(POWER_TEST)/good.tsv
	@printf 'u_bin_comb.history[0][1]$$_DFF_P_\tsky130_fd_sc_hd__sdfxtp_1\t0\t0\t0\t4.0e-6\n' >> $(POWER_TEST)/good.tsv
	@printf 'u_bin_comb.u_feed_gate.u_cell\tsky130_fd_sc_hd__sdlclkp_2\t0\t0\t0\t3.0e-6\n' >> $(POWER_TEST)/good.tsv
	@printf 'feed u_bin_comb.history*\n' > $(POWER_TEST)/groups.txt
	@python3 checks/power_breakdown.py $(POWER_TEST)/good.tsv --groups $(POWER_TEST)/groups.txt > $(POWER_TEST)/good.log
	@grep -qE '^design.s own power 2\.407 mW' $(POWER_TEST)/good.log || { cat $(POWER_TEST)/good.log; echo "power breakdown: wrong total"; exit 1; }
	@sed 's/4.0e-6/four/' $(POWER_TEST)/good.tsv > $(POWER_TEST)/bad.tsv
	@if python3 checks/power_breakdown.py $(POWER_TEST)/bad.tsv > $(POWER_TEST)/bad.log 2>&1; then \
	  echo "power breakdown: a table with an unparsed row passed"; exit 1; \
	elif grep -q 'unparsed power' $(POWER_TEST)/bad.log; then echo "power breakdown: the bad table failed, as it must"; \
	else cat $(POWER_TEST)/bad.log; echo "power breakdown: stopped without naming the row"; exit 1; fi
