# Leaky revision of the bin update, beside the frozen base revision

ECO_BUILD := build/isonzo-eco

# The revision's synthesis runs the base rules with BUILD in the revision's folder,
# where the rules below would name the base's final files a second time.
ifneq ($(BUILD),$(ECO_BUILD))

ECO_DESIGN := eco/design.json
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_LOGS := $(ECO_BUILD)/logs
ECO_FINAL := $(ECO_LAYOUT)/final
ECO_CHAINS := $(ECO_LAYOUT)/final.chains
ECO_SIGNOFF := $(ECO_BUILD)/signoff

# The change starts from the base revision's final database and its chain file.
ECO_BASE ?= build/isonzo/layout/final
ECO_BASE_CHAINS ?= build/isonzo/layout/15_spares.chains

.PHONY: eco eco-sources eco-synth eco-layout eco-gds eco-equiv check-mask-layers test-mask-layers-check
.PHONY: eco-scan-shift eco-xcheck eco-bench eco-logic eco-early test-kept-nets test-eco-bench eco-checks test-merge-gates

eco: eco-gds

# Own checks of the revision and their bad inputs
eco-checks: check-mask-layers test-mask-layers-check test-kept-nets test-eco-bench eco-equiv test-merge-gates eco-scan-shift eco-xcheck

# Patched copies of the RTL and the testbench
ECO_SOURCES := $(ECO_BUILD)/sources.stamp
$(eval $(call stamp_rule,$(ECO_BUILD)/sources.inputs,$(wildcard rtl/*.sv tb/*.sv tb/*.svh) eco/leak_rtl.patch eco/leak_bench.patch))
$(ECO_SOURCES): $(ECO_BUILD)/sources.inputs
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/tb
	cp -r rtl $(ECO_BUILD)/rtl
	cp tb/*.sv tb/*.svh $(ECO_BUILD)/tb/
	patch -p1 -s -d $(ECO_BUILD) --no-backup-if-mismatch < eco/leak_rtl.patch
	patch -p1 -s -d $(ECO_BUILD) --no-backup-if-mismatch < eco/leak_bench.patch
	touch $@
eco-sources: $(ECO_SOURCES)

# The leak run must fail on the base RTL, which reads the leak field as reserved.
ECO_BENCH_TEST := $(ECO_BUILD)/test_bench
test-eco-bench: $(ECO_SOURCES)
	@mkdir -p $(ECO_BENCH_TEST)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module isonzo_tb \
	  -Mdir $(ECO_BENCH_TEST)/obj +incdir+$(ECO_BUILD)/tb $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) \
	  $(ECO_BUILD)/tb/isonzo_tb.sv > $(ECO_BENCH_TEST)/build.log 2>&1 || { tail -20 $(ECO_BENCH_TEST)/build.log; exit 1; }
	@$(ECO_BENCH_TEST)/obj/Visonzo_tb +test=leak > $(ECO_BENCH_TEST)/run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(ECO_BENCH_TEST)/run.log; then \
	    echo "the leak run passed on the base RTL"; exit 1; \
	  elif grep -q 'MISMATCH eco_leak_quarter: bin word' $(ECO_BENCH_TEST)/run.log; then \
	    echo "the leak run failed on the base RTL, as it must: $$(grep -m1 'MISMATCH eco_leak_quarter' $(ECO_BENCH_TEST)/run.log)"; \
	  else tail -5 $(ECO_BENCH_TEST)/run.log; echo "the leak run did not fail on the bins as it must"; exit 1; fi

# Synthesis of the patched RTL by the base revision's own rules, in the revision's folder
eco-synth: $(ECO_SOURCES)
	$(MAKE) synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# Nets of the halved bin value in the base netlist, found by simulation
ECO_KEPT := $(ECO_LAYOUT)/kept_nets.txt
KEPT_NETS = python3 -B eco/kept_nets.py --liberty $(LIB_SLOW) --cell-models $(GATE_CELL_PINS)
$(eval $(call stamp_rule,$(ECO_LAYOUT)/kept_nets.inputs,$(ECO_BASE).v eco/kept_nets.py checks/netlist.py))
$(ECO_KEPT): $(ECO_LAYOUT)/kept_nets.inputs
	$(KEPT_NETS) --netlist $(ECO_BASE).v --out $@

# The finder must fail on a base netlist in which one stored bit reads its neighbour
# in place of itself, and on one whose halving reads another register.
test-kept-nets: $(ECO_KEPT)
	@mkdir -p $(ECO_BUILD)/test_kept
	sed -e '/\.Q(\\u_bins0\.rdata0\[1\] )/!s/(\\u_bins0\.rdata0\[1\] )/(\\u_bins0.rdata0[2] )/' \
	  $(ECO_BASE).v > $(ECO_BUILD)/test_kept/swapped.v
	@if $(KEPT_NETS) --netlist $(ECO_BUILD)/test_kept/swapped.v --out $(ECO_BUILD)/test_kept/kept.txt \
	  > $(ECO_BUILD)/test_kept/kept.log 2>&1 || ! grep -q 'FAIL no net carries kept_energy' $(ECO_BUILD)/test_kept/kept.log; then \
	  cat $(ECO_BUILD)/test_kept/kept.log; echo "kept net finder did not fail the swapped netlist as it must"; exit 1; \
	else echo "kept net finder failed the swapped netlist, as it must: $$(grep -m1 FAIL $(ECO_BUILD)/test_kept/kept.log)"; fi
	sed -e '/\.Q(\\u_bin_comb\.halve )/!s/(\\u_bin_comb\.halve )/(\\u_bin_comb.update_first )/' \
	  $(ECO_BASE).v > $(ECO_BUILD)/test_kept/unselected.v
	@if $(KEPT_NETS) --netlist $(ECO_BUILD)/test_kept/unselected.v --out $(ECO_BUILD)/test_kept/kept.txt \
	  > $(ECO_BUILD)/test_kept/kept.log 2>&1; then \
	  echo "kept net finder passed a netlist without the halving"; exit 1; \
	else echo "kept net finder failed the bad netlist, as it must: $$(grep -m1 FAIL $(ECO_BUILD)/test_kept/kept.log)"; fi

# The change in metal alone on the base's spare cells, routed on met1 to met4
ECO_MAP_REPORT := $(ECO_LAYOUT)/routed.map.rpt
$(eval $(call stamp_rule,$(ECO_LAYOUT)/routed.inputs,$(ECO_BASE).odb $(ECO_KEPT) eco/leak_metal.tcl flow/scan_procs.tcl tools/route_hooks.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
$(ECO_LAYOUT)/routed.odb $(ECO_LAYOUT)/routed.def $(ECO_MAP_REPORT) &: $(ECO_LAYOUT)/routed.inputs
	@mkdir -p $(ECO_LOGS)
	STAGE_IN=$(ECO_BASE).odb STAGE_OUT=$(ECO_LAYOUT)/routed KEPT_NETS=$(ECO_KEPT) \
	  $(call pnr_command,eco/leak_metal.tcl,$(ECO_LOGS)/leak_metal.log)
	@grep -E '^ECO: ' $(ECO_LOGS)/leak_metal.log

# Antenna sinks of the routed change by OpenROAD's checker, then a free spare diode at each
$(eval $(call stamp_rule,$(ECO_LAYOUT)/routed.sinks.inputs,$(ECO_LAYOUT)/routed.def flow/antenna_sinks.tcl $(SRAM_LEFS) $(ANTENNA_LEFS)))
$(ECO_LAYOUT)/routed.sinks: $(ECO_LAYOUT)/routed.sinks.inputs
	DEF=$(ECO_LAYOUT)/routed.def SINKS=$@ openroad -exit -no_splash flow/antenna_sinks.tcl > $(ECO_LOGS)/antenna_sinks.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/antenna_sinks.log; exit 1; }
	@grep -E '^Antenna' $(ECO_LOGS)/antenna_sinks.log
$(eval $(call stamp_rule,$(ECO_LAYOUT)/final.inputs,$(ECO_LAYOUT)/routed.odb $(ECO_LAYOUT)/routed.sinks $(ECO_BASE_CHAINS) flow/spare_diodes.tcl tools/route_hooks.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_CHAINS) &: $(ECO_LAYOUT)/final.inputs
	STAGE_IN=$(ECO_LAYOUT)/routed.odb STAGE_IN_SINKS=$(ECO_LAYOUT)/routed.sinks STAGE_OUT=$(ECO_FINAL) \
	  $(call pnr_command,flow/spare_diodes.tcl,$(ECO_LOGS)/spare_diodes.log)
	@grep -E '^Antenna' $(ECO_LOGS)/spare_diodes.log
	cp $(ECO_BASE_CHAINS) $(ECO_CHAINS)
eco-layout: $(ECO_FINAL).def

$(eval $(call stamp_rule,$(ECO_LAYOUT)/gds.inputs,$(ECO_FINAL).def flow/gds.py $(SRAM_LEFS)))
$(ECO_FINAL).gds: $(ECO_LAYOUT)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL).def --top $(TOP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) \
	  --out $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
eco-gds: $(ECO_FINAL).gds

# Equivalence of the ECO netlist and the patched RTL. The clock tree's copies of a clock
# gate are merged into their original first (checks/merge_gate_copies.py, which proves
# each copy on the original's GATE, SCE and CLK through buffers alone): the checker finds
# no partner for a copy, and run r81's netlist with 231 copies ended with no answer.
MERGE_GATES = python3 -B checks/merge_gate_copies.py
eco-equiv: $(ECO_FINAL).v
	$(MAKE) eco-synth
	$(MERGE_GATES) $(ECO_FINAL).v $(ECO_BUILD)/merged.v --cell-models $(GATE_CELL_PINS)
	$(call equiv_command,$(ECO_BUILD)/equiv,$(ECO_BUILD)/synth/reference.v,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/merged.v)

# Bad inputs of the merge: a copy of a clock gate moved onto another enable, and one
# moved onto another clock, must each stop it
test-merge-gates: $(ECO_FINAL).v
	@mkdir -p $(ECO_BUILD)/merge_bad
	python3 -B checks/merge_gates_bad.py $(ECO_FINAL).v --out $(ECO_BUILD)/merge_bad
	@for case in gate clock inverted; do \
	  if $(MERGE_GATES) $(ECO_BUILD)/merge_bad/$$case.v $(ECO_BUILD)/merge_bad/$$case.merged.v --cell-models $(GATE_CELL_PINS); then \
	    echo "merge of gate copies passed a copy on another $$case"; exit 1; \
	  else echo "merge of gate copies refused a copy on another $$case, as it must"; fi; done

# Masks of the revision against the base's: all but mcon, met1 to met4 and via to via3
# must be equal once merged
MASK_LAYERS = $(PYTHON_EXE) -B checks/mask_layers.py --threads $(THREADS)
check-mask-layers: $(ECO_FINAL).gds
	$(MASK_LAYERS) --base $(ECO_BASE).gds --eco $(ECO_FINAL).gds > $(ECO_LAYOUT)/mask_layers.txt 2>&1 \
	  || { grep -E 'FAIL' $(ECO_LAYOUT)/mask_layers.txt; exit 1; }
	@tail -1 $(ECO_LAYOUT)/mask_layers.txt

# The comparison must fail on the revision's GDS with one li1 box added.
test-mask-layers-check: $(ECO_FINAL).gds
	@mkdir -p $(ECO_BUILD)/test_mask
	$(MASK_LAYERS) --eco $(ECO_FINAL).gds --base $(ECO_BASE).gds --make-bad $(ECO_BUILD)/test_mask/li1.gds
	@if $(MASK_LAYERS) --base $(ECO_BASE).gds --eco $(ECO_BUILD)/test_mask/li1.gds > $(ECO_BUILD)/test_mask/li1.log 2>&1; then \
	  echo "mask comparison passed an added li1 box"; exit 1; \
	elif ! grep -q '^FAIL *67/20' $(ECO_BUILD)/test_mask/li1.log; then \
	  tail -5 $(ECO_BUILD)/test_mask/li1.log; echo "mask comparison stopped without judging li1"; exit 1; \
	else echo "mask comparison failed the added li1 box, as it must: $$(grep -m1 '^FAIL *67/20' $(ECO_BUILD)/test_mask/li1.log)"; fi

# Scan shift through every chain of the ECO netlist
eco-scan-shift: $(ECO_FINAL).v $(ECO_CHAINS)
	$(MAKE) scan-shift GATE_NETLIST=$(ECO_FINAL).v GATE_CHAINS=$(ECO_CHAINS) GATE_BUILD=$(ECO_BUILD)/gate

# Four-state reset check of the ECO netlist
eco-xcheck: $(ECO_FINAL).v
	$(MAKE) xcheck GATE_NETLIST=$(ECO_FINAL).v GATE_BUILD=$(ECO_BUILD)/gate

# Sign-off of the eco variant, one group at a time
ECO_SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -D variant=eco -D base=$(ECO_BASE)
eco-bench: $(ECO_SOURCES)
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out $(ECO_SIGNOFF)/bench

eco-logic: $(ECO_FINAL).def
	$(MAKE) eco-synth
	$(ECO_SIGNOFF_RUN) --only frozen,equiv --out $(ECO_SIGNOFF)/logic

eco-early: $(ECO_FINAL).def
	$(ECO_SIGNOFF_RUN) --early $(ECO_FINAL).def --out $(ECO_SIGNOFF)/early

endif
