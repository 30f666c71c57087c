# Verification targets: model self-test, unit benches, sign-off of the sources, CI

UNIT_BUILD := build/unit
UNIT_BENCHES := async_fifo_tb clock_gate_tb sram_512x32_tb sync_2ff_tb pkt_if_tb fe_decim_tb pss_corr_tb \
  freq_comb_tb front_chain_tb bin_comb_tb acq_ctrl_tb fft_engine_tb ssb_capture_tb
UNIT_MODELS := $(sort $(wildcard tb/models/*.v)) tb/unit/front_model_pkg.sv
UNIT_JOBS ?= 4

.PHONY: model-test unit bench-signoff ci ci-steps handoff $(addprefix unit-,$(UNIT_BENCHES))

model-test:
	python3 model/test_model.py

# Each unit bench is built with the whole RTL and run from the project's root. It passes
# when it exits 0, prints a line ending in PASS and no line with FAIL or an error.
$(UNIT_BUILD)/%.built: $(RTL_FILES) $(UNIT_MODELS) tb/unit/%.sv
	@mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_JOBS) --top-module $* \
	  -Mdir $(UNIT_BUILD)/$* $(RTL_FILES) $(UNIT_MODELS) tb/unit/$*.sv > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	touch $@

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_BUILD)/%.built
	@$(UNIT_BUILD)/$*/V$* > $(UNIT_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -qiE 'FAIL|%Error|\$$error' $(UNIT_BUILD)/$*.log \
	     || ! grep -qE 'PASS' $(UNIT_BUILD)/$*.log; then \
	    tail -20 $(UNIT_BUILD)/$*.log; echo "unit bench $*: FAIL"; exit 1; \
	  else echo "unit bench $*: PASS"; fi

unit: $(addprefix unit-,$(UNIT_BENCHES))

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

CI_STEPS := model-test unit bench-signoff ci-flow

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# Pin order for the neighbouring blocks
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DEF ?= $(PLACED_DEF)

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_DEF) flow/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_order.py $(HANDOFF_DEF) --out $@

handoff: $(HANDOFF_DIR)/pin_order.txt
