# Isonzo-CS block build

.DEFAULT_GOAL := all

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
DESIGN_JSON ?= design.json
BUILD ?= build/isonzo
TOP := isonzo

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL ?= 900

SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

LIB_SLOW := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_MIN := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef)
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
SIGNOFF_SDC_DIR := /opt/signoff

SDC := constraints/isonzo_func.sdc
SDC_SHIFT := constraints/isonzo_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# Without the design file the synthesis stamp names it, and make stops there.
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))'),$(DESIGN_JSON))
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(filter-out $(DESIGN_JSON),$(call design_field,inc))

SIGNOFF_CONFIG ?= signoff/isonzo.toml
PIN_TABLE ?= flow/pins.csv

export SRAM_PIN_TRANSITION THREADS LIB_SLOW LIB_FAST RCX_MAX RCX_MIN TECH_LEF CELL_LEF SRAM_LIBS SRAM_LEFS DONT_USE SIGNOFF_SDC_DIR SDC SDC_SHIFT TOP PIN_TABLE

include tools/tools.mk
include verify.mk

.PHONY: all kit synth floorplan pdn place ci-flow picture routed-picture congestion measure-route clean check-floorplan test-floorplan-check test-timing-check test-macro-check equiv early FORCE
.PHONY: check-final-pins test-pin-stage

.PHONY: edge-nets read-paths supply-drop pin-access spare-leaves spare-map spare-reach gate-paths
.PHONY: cts trim clock-probe clock-power route final gds check-clock-tree check-clock-tree-ff test-clock-tree-check check-spare-clocks test-spare-clocks-check signoff-base signoff-quick test-pin-order-check check-pin-order check-sram-pins test-sram-pins-check check-reset-tree

all: place

# Content stamps: a stage reruns when the content of its inputs changes, not their dates.
# $(1) stamp file, $(2) input files, $(3) words that count too
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Kit views, with the SRAM inputs held to a transition that the channel drivers meet
SRAM_PIN_TRANSITION := 0.20
KIT_STAMP := $(KIT_DIR)/views.inputs
$(eval $(call stamp_rule,$(KIT_STAMP),flow/kit/sram_views.py $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib),$(SRAM_PIN_TRANSITION)))
$(SRAM_LIBS) $(SRAM_LEFS) &: $(KIT_STAMP)
	python3 flow/kit/sram_views.py --kit $(SRAM_KIT) --out $(KIT_DIR) --transition $(SRAM_PIN_TRANSITION)
kit: $(SRAM_LIBS) $(SRAM_LEFS)

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
$(eval $(call stamp_rule,$(SYNTH_DIR)/synth.inputs,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS) $(RTL_INCLUDES)))
$(SYNTH_DIR)/files.f: $(SYNTH_DIR)/synth.inputs
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $@
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs $(SYNTH_DIR)/files.f
	$(call synth_command,$(SYNTH_DIR),$(SDC),$(SYNTH_DIR)/files.f)
synth: $(SYNTH_NETLIST)

# Layout stages, each from the database of the one before
STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_pdn 6_global_place 7_scan_stitch 8_placed \
  9_clock_tree 10_global_route 11_detail_route 11_clock_trim 12_eco 13_antenna 14_fill
SCRIPT_1_floorplan := flow/floorplan.tcl
SCRIPT_2_macros := flow/macros.tcl
SCRIPT_3_pins := flow/pins.tcl
SCRIPT_4_scan_swap := flow/scan_swap.tcl
SCRIPT_5_pdn := flow/pdn.tcl
SCRIPT_6_global_place := flow/global_place.tcl
SCRIPT_7_scan_stitch := flow/scan_stitch.tcl
SCRIPT_8_placed := flow/detail_place.tcl
SCRIPT_9_clock_tree := flow/clock_tree.tcl
SCRIPT_10_global_route := flow/global_route.tcl
SCRIPT_11_detail_route := flow/detail_route.tcl
SCRIPT_11_clock_trim := flow/clock_trim.tcl
SCRIPT_12_eco := flow/eco.tcl
SCRIPT_13_antenna := flow/antenna_eco.tcl
SCRIPT_14_fill := flow/fill.tcl
# Scripts and tables that a stage reads, which count among its inputs
SOURCED_3_pins := $(PIN_TABLE)
SOURCED_8_placed := flow/reset_tree.tcl
CLOCK_SOURCES := flow/clock_plan.tcl flow/clock_settings.tcl flow/clock_duties.tsv
SOURCED_9_clock_tree := $(CLOCK_SOURCES)
SOURCED_11_clock_trim := $(CLOCK_SOURCES) flow/clock_trim_settings.tcl

# $(1) stage, $(2) stage before it
define layout_stage
$(eval $(call stamp_rule,$(LAYOUT_DIR)/$(1).inputs,$(if $(2),$(LAYOUT_DIR)/$(2).odb,$(SYNTH_NETLIST)) $(SCRIPT_$(1)) $(SOURCED_$(1)) flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LOG_DIR)
	NETLIST=$(SYNTH_NETLIST) STAGE_IN=$(LAYOUT_DIR)/$(2).odb STAGE_OUT=$(LAYOUT_DIR)/$(1) \
	  $$(call pnr_command,$(SCRIPT_$(1)),$(LOG_DIR)/$(1).log)
endef
$(eval $(call layout_stage,1_floorplan,))
$(eval $(call layout_stage,2_macros,1_floorplan))
$(eval $(call layout_stage,3_pins,2_macros))
$(eval $(call layout_stage,4_scan_swap,3_pins))
$(eval $(call layout_stage,5_pdn,4_scan_swap))
$(eval $(call layout_stage,6_global_place,5_pdn))
$(eval $(call layout_stage,7_scan_stitch,6_global_place))
$(eval $(call layout_stage,8_placed,7_scan_stitch))
$(eval $(call layout_stage,9_clock_tree,8_placed))
$(eval $(call layout_stage,10_global_route,9_clock_tree))
$(eval $(call layout_stage,11_detail_route,10_global_route))
$(eval $(call layout_stage,11_clock_trim,11_detail_route))
$(eval $(call layout_stage,12_eco,11_clock_trim))
$(eval $(call layout_stage,14_fill,13_antenna))

# Spare cells on the routed base, with every base cell locked (flow/spares.tcl)
SPARE_INPUTS := $(LAYOUT_DIR)/14_fill.odb flow/spares.tcl flow/spare_settings.tcl flow/scan_procs.tcl flow/settings.tcl \
  $(LAYOUT_DIR)/10_global_route.congestion.rpt $(LAYOUT_DIR)/7_scan_stitch.chains $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS)
$(eval $(call stamp_rule,$(LAYOUT_DIR)/15_spares.inputs,$(SPARE_INPUTS),$(THREADS)))
$(LAYOUT_DIR)/15_spares.odb $(LAYOUT_DIR)/15_spares.chains $(LAYOUT_DIR)/15_spares.sites &: $(LAYOUT_DIR)/15_spares.inputs
	STAGE_IN=$(LAYOUT_DIR)/14_fill.odb STAGE_OUT=$(LAYOUT_DIR)/15_spares \
	  CONGESTION_REPORT=$(LAYOUT_DIR)/10_global_route.congestion.rpt BASE_CHAINS=$(LAYOUT_DIR)/7_scan_stitch.chains \
	  $(call pnr_command,flow/spares.tcl,$(LOG_DIR)/15_spares.log)
	@grep -E '^Spares: ([0-9]+ (cells in|base nets)|type|worst|farthest|chain)' $(LOG_DIR)/15_spares.log

# Reach of the spare flops on the routed base's tree, before the spare route: the stage's
# planning run, which places and connects the spares and stops ahead of routing
spare-reach: $(LAYOUT_DIR)/14_fill.odb
	@mkdir -p $(BUILD)/spare_plan
	STAGE_IN=$(LAYOUT_DIR)/14_fill.odb STAGE_OUT=$(BUILD)/spare_plan/15_spares SPARE_PLAN_ONLY=1 \
	  CONGESTION_REPORT=$(LAYOUT_DIR)/10_global_route.congestion.rpt BASE_CHAINS=$(LAYOUT_DIR)/7_scan_stitch.chains \
	  $(call pnr_command,flow/spares.tcl,$(LOG_DIR)/spare_reach.log)
	@grep -E '^Spares: (no ungated|[0-9]+ ungated|leaf |flop .* on |type sedfxtp|type sdfrtp|no free scan|farthest|worst clock)' $(LOG_DIR)/spare_reach.log

# Antenna sinks of the routed ECO by OpenROAD's checker, then a buffer before each of them
FLOW_HOME ?= /opt/orfs/flow
ANTENNA_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export ANTENNA_LEFS
$(eval $(call stamp_rule,$(LAYOUT_DIR)/12_eco.sinks.inputs,$(LAYOUT_DIR)/12_eco.odb flow/antenna_sinks.tcl $(SRAM_LEFS) $(ANTENNA_LEFS)))
$(LAYOUT_DIR)/12_eco.sinks: $(LAYOUT_DIR)/12_eco.sinks.inputs
	DEF=$(LAYOUT_DIR)/12_eco.def SINKS=$@ openroad -exit -no_splash flow/antenna_sinks.tcl > $(LOG_DIR)/antenna_sinks.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/antenna_sinks.log; exit 1; }
	@grep -E '^Antenna' $(LOG_DIR)/antenna_sinks.log
$(eval $(call stamp_rule,$(LAYOUT_DIR)/13_antenna.inputs,$(LAYOUT_DIR)/12_eco.odb $(LAYOUT_DIR)/12_eco.sinks $(SCRIPT_13_antenna) flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
$(LAYOUT_DIR)/13_antenna.odb: $(LAYOUT_DIR)/13_antenna.inputs
	STAGE_IN=$(LAYOUT_DIR)/12_eco.odb STAGE_IN_SINKS=$(LAYOUT_DIR)/12_eco.sinks STAGE_OUT=$(LAYOUT_DIR)/13_antenna \
	  $(call pnr_command,$(SCRIPT_13_antenna),$(LOG_DIR)/13_antenna.log)

# Probe of the tree stage on the placed design: the tree built and balanced on a global
# route, written without repair. PROBE_NAME names it; PROBE_SETTINGS is a file of
# settings read after flow/clock_settings.tcl.
PROBE_NAME ?= probe
PROBE_SETTINGS ?=
clock-probe: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(BUILD)/clock_probe $(LOG_DIR)
	CLOCK_PROBE=1 CLOCK_PROBE_SETTINGS=$(PROBE_SETTINGS) NETLIST=$(SYNTH_NETLIST) STAGE_IN=$(LAYOUT_DIR)/8_placed.odb \
	  STAGE_OUT=$(BUILD)/clock_probe/$(PROBE_NAME) $(call pnr_command,flow/clock_tree.tcl,$(LOG_DIR)/clock_probe_$(PROBE_NAME).log)
	@grep -E '^Clock (leaves|levels|sinks|regions, balanced|probe)' $(LOG_DIR)/clock_probe_$(PROBE_NAME).log

# Estimate of the clock trees' and gates' power at tt on the gate duties, by level, on
# any stage's database (CLOCK_POWER_DB, the final one by default)
LIB_TYPICAL := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CLOCK_POWER_DB ?= $(FINAL).odb
CLOCK_POWER_LOG ?= $(LOG_DIR)/clock_power.log
clock-power:
	@mkdir -p $(LOG_DIR)
	STAGE_IN=$(CLOCK_POWER_DB) LIB_TYPICAL=$(LIB_TYPICAL) $(call pnr_command,flow/clock_power.tcl,$(CLOCK_POWER_LOG))
	@grep '^Clock power' $(CLOCK_POWER_LOG)

PLACED_DEF := $(LAYOUT_DIR)/8_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_placed.v

floorplan: $(LAYOUT_DIR)/4_scan_swap.odb
pdn: $(LAYOUT_DIR)/5_pdn.odb
place: $(LAYOUT_DIR)/8_placed.odb
cts: $(LAYOUT_DIR)/9_clock_tree.odb
trim: $(LAYOUT_DIR)/11_clock_trim.odb
route: $(LAYOUT_DIR)/12_eco.odb

# Final database, DEF, netlists and parasitics
FINAL := $(LAYOUT_DIR)/final
$(eval $(call stamp_rule,$(LAYOUT_DIR)/final.inputs,$(LAYOUT_DIR)/15_spares.odb flow/final.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
$(FINAL).odb $(FINAL).def $(FINAL).v &: $(LAYOUT_DIR)/final.inputs
	STAGE_IN=$(LAYOUT_DIR)/15_spares.odb STAGE_OUT=$(FINAL) \
	  $(call pnr_command,flow/final.tcl,$(LOG_DIR)/final.log)
final: $(FINAL).def

# GDS: the final DEF with the kit's cell and SRAM layouts merged in
CELL_GDS := $(SC_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
PYTHON_EXE ?= python3
$(eval $(call stamp_rule,$(LAYOUT_DIR)/gds.inputs,$(FINAL).def flow/gds.py $(SRAM_LEFS)))
$(FINAL).gds: $(LAYOUT_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --top $(TOP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)) \
	  --out $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
gds: $(FINAL).gds

# Warnings and errors while the constraints are read
sdc_faults = awk '/^SDC read begin/{inside=1} /^SDC read end/{inside=0} inside' $(1) | grep -cE '$(SDC_FAULT_PATTERN)'

# Checks of the placed design
$(eval $(call stamp_rule,$(REPORT_DIR)/timing.inputs,$(LAYOUT_DIR)/8_placed.odb flow/check_placed.tcl flow/settings.tcl $(SDC_FILES),$(THREADS)))
$(REPORT_DIR)/timing.ok: $(REPORT_DIR)/timing.inputs
	@mkdir -p $(REPORT_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb REPORT_DIR=$(REPORT_DIR) \
	  $(call pnr_command,flow/check_placed.tcl,$(LOG_DIR)/check_placed.log)
	@faults=$$($(call sdc_faults,$(LOG_DIR)/check_placed.log)); \
	  if [ $$faults -ne 0 ]; then echo "SDC: $$faults warnings or errors while reading"; exit 1; fi
	touch $@

# The timing check must fail on constraints with an exception that matches nothing.
test-timing-check: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(BUILD)/test_timing
	-SDC=tests/cases/sdc_no_match/isonzo_func.sdc STAGE_IN=$(LAYOUT_DIR)/8_placed.odb REPORT_DIR=$(BUILD)/test_timing \
	  $(call pnr_command,flow/check_placed.tcl,$(LOG_DIR)/test_timing.log)
	@faults=$$($(call sdc_faults,$(LOG_DIR)/test_timing.log)); \
	  if [ $$faults -eq 0 ]; then echo "timing check passed constraints that match nothing"; exit 1; \
	  else echo "timing check found $$faults SDC faults in the bad constraints, as it must"; fi

# The macro check must fail on the placed design with u_bins4 moved against u_fft.
test-macro-check: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(BUILD)/test_macros
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb STAGE_OUT=$(BUILD)/test_macros/close \
	  $(call pnr_command,checks/close_macros.tcl,$(LOG_DIR)/test_macros_build.log)
	@if STAGE_IN=$(BUILD)/test_macros/close.odb REPORT_DIR=$(BUILD)/test_macros \
	  $(call pnr_status,flow/check_placed.tcl,$(LOG_DIR)/test_macros.log); then \
	  echo "placed design check passed macros that touch"; exit 1; \
	elif ! grep -q 'FAULT: macros .* closer than two halos' $(LOG_DIR)/test_macros.log; then \
	  echo "placed design check stopped without judging the macros"; tail -5 $(LOG_DIR)/test_macros.log; exit 1; \
	else echo "placed design check failed the touching macros, as it must: $$(grep -m1 'closer than two halos' $(LOG_DIR)/test_macros.log)"; fi

equiv: $(LAYOUT_DIR)/8_placed.odb
	$(call equiv_command,$(EQUIV_DIR),$(SYNTH_DIR)/reference.v,$(SYNTH_DIR)/stages,$(PLACED_NETLIST))

early: $(LAYOUT_DIR)/8_placed.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

FLOORPLAN_CHECK = python3 checks/floorplan_check.py --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(SRAM_LEFS)) \
  --pin-table $(PIN_TABLE)

check-floorplan: $(LAYOUT_DIR)/8_placed.odb
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --settings flow/settings.tcl

# Pins of the final layout against the table. Its chains are traced by the scan shift.
check-final-pins: $(FINAL).def
	$(FLOORPLAN_CHECK) --def $(FINAL).def --settings flow/settings.tcl --pins-only

# The check must fail on the committed bad floorplan, and on the placed design with
# fe_valid moved east by one met2 track (0.46 um).
FLOORPLAN_TEST := $(BUILD)/test_floorplan
test-floorplan-check: $(LAYOUT_DIR)/8_placed.odb
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad/placed.def --settings tests/cases/floorplan_bad/settings.tcl \
	  > /dev/null; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	else echo "floorplan check failed the bad floorplan, as it must"; fi
	@mkdir -p $(FLOORPLAN_TEST)
	awk '/^PINS /{ inside = 1 } /^END PINS/{ inside = 0 } \
	  inside && /^ *- fe_valid /{ pin = 1 } inside && pin && /PLACED/{ $$4 = $$4 + 460; pin = 0 } { print }' \
	  $(PLACED_DEF) > $(FLOORPLAN_TEST)/moved.def
	@! cmp -s $(PLACED_DEF) $(FLOORPLAN_TEST)/moved.def || { echo "the bad DEF is not changed"; exit 1; }
	@if $(FLOORPLAN_CHECK) --def $(FLOORPLAN_TEST)/moved.def --settings flow/settings.tcl > $(FLOORPLAN_TEST)/moved.log; then \
	  echo "floorplan check passed a pin moved by one track"; exit 1; \
	elif ! grep -q '^FAIL  pin table    fe_valid ' $(FLOORPLAN_TEST)/moved.log; then \
	  tail -5 $(FLOORPLAN_TEST)/moved.log; echo "floorplan check stopped without naming the moved pin"; exit 1; \
	else echo "floorplan check failed the moved pin, as it must: $$(grep -m1 '^FAIL  pin table' $(FLOORPLAN_TEST)/moved.log)"; fi

# The pin stage must stop on a table without the row of a port, and on one with a row
# that names no port.
PIN_STAGE_TEST := $(BUILD)/test_pin_stage
test-pin-stage: $(LAYOUT_DIR)/2_macros.odb
	@mkdir -p $(PIN_STAGE_TEST)
	grep -v '^ts_strobe,' $(PIN_TABLE) > $(PIN_STAGE_TEST)/missing.csv
	{ cat $(PIN_TABLE); echo 'fe_ready,south,met2,1400.040,0.000,0.140,0.485'; } > $(PIN_STAGE_TEST)/extra.csv
	@for bad in missing:'ports without a row {ts_strobe}, rows without a port {}' \
	    extra:'ports without a row {}, rows without a port {fe_ready}'; do \
	  kind=$${bad%%:*}; says=$${bad#*:}; \
	  if PIN_TABLE=$(PIN_STAGE_TEST)/$$kind.csv STAGE_IN=$(LAYOUT_DIR)/2_macros.odb STAGE_OUT=$(PIN_STAGE_TEST)/$$kind \
	    $(call pnr_status,$(SCRIPT_3_pins),$(PIN_STAGE_TEST)/$$kind.log); then \
	    echo "pin stage passed the bad table $$kind"; exit 1; \
	  elif ! grep -qF "$$says" $(PIN_STAGE_TEST)/$$kind.log; then \
	    tail -5 $(PIN_STAGE_TEST)/$$kind.log; echo "pin stage stopped on the bad table $$kind without naming its fault"; exit 1; \
	  else echo "pin stage stopped on the bad table $$kind, as it must: $$(grep -m1 -F "$$says" $(PIN_STAGE_TEST)/$$kind.log)"; fi; \
	done

# Designed order of the neighbours' buses. The routed layout does not have it yet, so
# this check fails there and stays out of CI and the own checks (README, open items).
check-pin-order: $(FINAL).def
	python3 checks/pin_order_check.py $(FINAL).def

# The check must pass the designed order of run r16 and fail it with two bits exchanged.
test-pin-order-check:
	@mkdir -p $(BUILD)/test_pin_order
	python3 checks/pin_order_check.py tests/cases/pin_order/designed.def > $(BUILD)/test_pin_order/good.log \
	  || { cat $(BUILD)/test_pin_order/good.log; echo "pin order check failed the designed order"; exit 1; }
	python3 checks/swap_pins.py tests/cases/pin_order/designed.def 'fe_i[3]' 'fe_i[4]' --out $(BUILD)/test_pin_order/swapped.def
	@if python3 checks/pin_order_check.py $(BUILD)/test_pin_order/swapped.def > $(BUILD)/test_pin_order/bad.log; then \
	  echo "pin order check passed a bus out of order"; exit 1; \
	else echo "pin order check failed the swapped bus, as it must: $$(grep -m1 '^FAIL' $(BUILD)/test_pin_order/bad.log)"; fi

ci-flow: $(REPORT_DIR)/timing.ok
	$(MAKE) test-timing-check
	$(MAKE) test-macro-check
	$(MAKE) test-pin-stage
	$(MAKE) test-floorplan-check
	$(MAKE) test-pin-order-check
	$(MAKE) test-sram-pins-check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# Clock skew and insertion delay at the SRAM clock pins against their address and data flops
CLOCK_CHECK_LIMIT ?= 0.25
# A memory clock may lead the flops that capture its read data by this much
CLOCK_CHECK_LEAD ?= 0.125
check-clock-tree: $(FINAL).odb
	@mkdir -p $(REPORT_DIR)
	STAGE_IN=$(FINAL).odb REPORT_DIR=$(REPORT_DIR) CLOCK_CHECK_LIMIT=$(CLOCK_CHECK_LIMIT) CLOCK_CHECK_LEAD=$(CLOCK_CHECK_LEAD) \
	  $(call pnr_command,checks/clock_tree_check.tcl,$(LOG_DIR)/check_clock_tree.log)
	@grep -E '^(Clock|SRAM|Flops)' $(LOG_DIR)/check_clock_tree.log

# The same at the fast corner, on the minimum extraction
check-clock-tree-ff: $(FINAL).odb
	@mkdir -p $(REPORT_DIR)/ff
	STAGE_IN=$(FINAL).odb REPORT_DIR=$(REPORT_DIR)/ff CLOCK_CHECK_LIMIT=$(CLOCK_CHECK_LIMIT) CLOCK_CHECK_LEAD=$(CLOCK_CHECK_LEAD) \
	  LIB_SLOW=$(LIB_FAST) RCX_MAX=$(RCX_MIN) \
	  $(call pnr_command,checks/clock_tree_check.tcl,$(LOG_DIR)/check_clock_tree_ff.log)
	@grep -E '^(Clock|SRAM|Flops)' $(LOG_DIR)/check_clock_tree_ff.log

# The check must fail on the routed design with a late and with an early SRAM clock pin,
# and on a design without a tree.
test-clock-tree-check: $(FINAL).odb
	@mkdir -p $(BUILD)/test_clock_tree
	STAGE_IN=$(FINAL).odb STAGE_OUT=$(BUILD)/test_clock_tree/late_sram \
	  $(call pnr_command,checks/late_sram_clock.tcl,$(LOG_DIR)/test_clock_tree_build.log)
	STAGE_IN=$(FINAL).odb STAGE_OUT=$(BUILD)/test_clock_tree/early_sram \
	  $(call pnr_command,checks/early_sram_clock.tcl,$(LOG_DIR)/test_clock_tree_early.log)
	@for input in $(BUILD)/test_clock_tree/late_sram.odb $(BUILD)/test_clock_tree/early_sram.odb $(LAYOUT_DIR)/8_placed.odb; do \
	  if STAGE_IN=$$input REPORT_DIR=$(BUILD)/test_clock_tree CLOCK_CHECK_LIMIT=$(CLOCK_CHECK_LIMIT) CLOCK_CHECK_LEAD=$(CLOCK_CHECK_LEAD) \
	    $(call pnr_status,checks/clock_tree_check.tcl,$(LOG_DIR)/test_clock_tree.log); then \
	    echo "clock tree check passed the bad input $$input"; exit 1; \
	  elif ! grep -q '^FAULT:' $(LOG_DIR)/test_clock_tree.log; then \
	    echo "clock tree check stopped on $$input without judging it"; tail -5 $(LOG_DIR)/test_clock_tree.log; exit 1; \
	  else echo "clock tree check failed the bad input $$input, as it must: $$(grep -m1 '^FAULT:' $(LOG_DIR)/test_clock_tree.log)"; fi; \
	done

# Worst transition at the SRAM inputs of the final layout, at the slow and the fast corner
SRAM_PIN_DIR := $(REPORT_DIR)/sram_pins
check-sram-pins: $(FINAL).odb
	@mkdir -p $(SRAM_PIN_DIR)
	STAGE_IN=$(FINAL).odb PIN_CORNER=ss_100C_1v60 PIN_LIB=$(LIB_SLOW) PIN_SPEF=$(FINAL).max.spef PIN_REPORT=$(SRAM_PIN_DIR)/ss_100C_1v60.csv \
	  $(call pnr_command,flow/sram_pins.tcl,$(LOG_DIR)/sram_pins_ss.log)
	STAGE_IN=$(FINAL).odb PIN_CORNER=ff_n40C_1v95 PIN_LIB=$(LIB_FAST) PIN_SPEF=$(FINAL).min.spef PIN_REPORT=$(SRAM_PIN_DIR)/ff_n40C_1v95.csv \
	  $(call pnr_command,flow/sram_pins.tcl,$(LOG_DIR)/sram_pins_ff.log)
	python3 checks/sram_pins.py $(SRAM_PIN_DIR)/ss_100C_1v60.csv $(SRAM_PIN_DIR)/ff_n40C_1v95.csv --limit $(SRAM_PIN_TRANSITION)

# The check must fail on the figures of a layout without the limit.
test-sram-pins-check:
	@if python3 checks/sram_pins.py tests/cases/sram_pins_bad/ss_100C_1v60.csv --limit $(SRAM_PIN_TRANSITION) > /dev/null; then \
	  echo "SRAM pin check passed transitions over the limit"; exit 1; \
	else echo "SRAM pin check failed the layout without the limit, as it must"; fi

# Each spare flop's clock leaf and driver, no clock gate between it and core_clk, a leaf
# of register clock pins alone, and its clock against its chain neighbours'
SPARE_CLOCK_GAP ?= 0.30
check-spare-clocks: $(FINAL).odb
	@mkdir -p $(REPORT_DIR)
	STAGE_IN=$(FINAL).odb REPORT_DIR=$(REPORT_DIR) SPARE_CLOCK_GAP=$(SPARE_CLOCK_GAP) \
	  $(call pnr_command,checks/spare_clocks.tcl,$(LOG_DIR)/spare_clocks.log)
	@grep -E '^Spare clocks' $(LOG_DIR)/spare_clocks.log

# The check must fail on the final layout with one spare flop on a gated leaf, and with
# one on a clock net that also feeds clock gates.
test-spare-clocks-check: $(FINAL).odb
	@mkdir -p $(BUILD)/test_spare_clocks
	@for bad in gated:'gated by' trunk:'also drives'; do \
	  kind=$${bad%%:*}; says=$${bad#*:}; \
	  SPARE_BAD=$$kind STAGE_IN=$(FINAL).odb STAGE_OUT=$(BUILD)/test_spare_clocks/$$kind \
	    $(call pnr_status,checks/gated_spare.tcl,$(LOG_DIR)/test_spare_clocks_$$kind.build.log) \
	    || { tail -5 $(LOG_DIR)/test_spare_clocks_$$kind.build.log; exit 1; }; \
	  if STAGE_IN=$(BUILD)/test_spare_clocks/$$kind.odb REPORT_DIR=$(BUILD)/test_spare_clocks SPARE_CLOCK_GAP=$(SPARE_CLOCK_GAP) \
	    $(call pnr_status,checks/spare_clocks.tcl,$(LOG_DIR)/test_spare_clocks_$$kind.log); then \
	    echo "spare clock check passed the bad input $$kind"; exit 1; \
	  elif ! grep -q "^FAULT: .*$$says" $(LOG_DIR)/test_spare_clocks_$$kind.log; then \
	    echo "spare clock check stopped without judging the bad input $$kind"; tail -5 $(LOG_DIR)/test_spare_clocks_$$kind.log; exit 1; \
	  else echo "spare clock check failed the bad input $$kind, as it must: $$(grep -m1 "^FAULT: .*$$says" $(LOG_DIR)/test_spare_clocks_$$kind.log)"; fi; \
	done

# Reset distribution of the final layout: depth, insertion delay, recovery and removal
check-reset-tree: $(FINAL).odb
	STAGE_IN=$(FINAL).odb REPORT_SPEF=$(FINAL) $(call pnr_command,flow/reset_report.tcl,$(LOG_DIR)/reset_report.log)
	@grep -E '^Reset' $(LOG_DIR)/reset_report.log

# Sign-off of the base revision's final layout
# The own clock tree check runs after the command, whatever the verdict, and either failure fails the target.
signoff-base: $(FINAL).def $(FINAL).gds
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	  $(MAKE) check-clock-tree || status=1; exit $$status

signoff-quick: $(FINAL).def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff_quick

# Wires for a power measurement of a layout that missed the global-route gate; never
# signed off, and not part of CI
measure-route: $(LAYOUT_DIR)/9_clock_tree.odb
	STAGE_IN=$(LAYOUT_DIR)/9_clock_tree.odb STAGE_OUT=$(LAYOUT_DIR)/measure \
	  $(call pnr_command,flow/measure_route.tcl,$(LOG_DIR)/measure.log)

# Trial global route for the congestion map; not part of CI
congestion: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(REPORT_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb REPORT_DIR=$(REPORT_DIR) \
	  $(call pnr_command,flow/congestion.tcl,$(LOG_DIR)/congestion.log)
	grep -E 'overflow|Total|GRT-' $(LOG_DIR)/congestion.log | tail -20

# Nets across the crowded areas' edges against their tracks, for the run records
edge-nets: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(LOG_DIR)
	DEF=$(PLACED_DEF) $(call pnr_command,flow/edge_nets.tcl,$(LOG_DIR)/edge_nets.log)
	@grep '^Edge' $(LOG_DIR)/edge_nets.log

# Placed setup slack and the worst read path of each memory, for the run records
# Enable paths of the clock gates, read paths and input hold of the memories, at ss and ff
# on the final layout's extracted wires
gate-paths: $(FINAL).def
	@mkdir -p $(LOG_DIR)
	for corner in slow fast; do \
	  VIEW_DEF=$(FINAL).def GATE_CORNER=$$corner openroad -exit -no_splash flow/gate_paths.tcl \
	    > $(LOG_DIR)/gate_paths_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/gate_paths_$$corner.log; exit 1; }; \
	  grep -E '^(Gates|Memory)' $(LOG_DIR)/gate_paths_$$corner.log; \
	done

read-paths: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(LOG_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb $(call pnr_command,flow/read_paths.tcl,$(LOG_DIR)/read_paths.log)
	@grep -E '^(Placed|Read path)' $(LOG_DIR)/read_paths.log

# Supply check and static drop of the placed floorplan, and pin access of every
# instance pin, for the run records
supply-drop: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(LOG_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb $(call pnr_command,flow/supply_drop.tcl,$(LOG_DIR)/supply_drop.log)
pin-access: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(LOG_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb $(call pnr_command,flow/pin_access.tcl,$(LOG_DIR)/pin_access.log)

# Insertion delay and skew at the leaves that took spare flops, before and after the spare stage
spare-leaves: $(FINAL).odb $(LAYOUT_DIR)/15_spares.odb
	@mkdir -p $(LOG_DIR)
	for side in 14_fill final; do \
	  STAGE_IN=$(LAYOUT_DIR)/$$side.odb SPARE_LEAVES=$(LAYOUT_DIR)/15_spares.leaves \
	    $(call pnr_status,flow/spare_leaves.tcl,$(LOG_DIR)/spare_leaves_$$side.log) || { tail -20 $(LOG_DIR)/spare_leaves_$$side.log; exit 1; }; \
	done
	@grep '^Leaf' $(LOG_DIR)/spare_leaves_14_fill.log | sed 's/^/before /'
	@grep '^Leaf' $(LOG_DIR)/spare_leaves_final.log | sed 's/^/after  /'

# Maps of the spare cells over the base's congestion, the whole block and H2 east of V1,
# committed with this rule as their generator
SPARE_MAP = python3 flow/spare_map.py --sites $(LAYOUT_DIR)/15_spares.sites \
  --congestion $(LAYOUT_DIR)/10_global_route.congestion.rpt $(if $(wildcard $(ECO_MAP_REPORT)),--used $(ECO_MAP_REPORT))
spare-map: $(LAYOUT_DIR)/15_spares.sites
	$(SPARE_MAP) --out doc/images/spare_sites.png
	$(SPARE_MAP) --scale 3 --window 700 940 1250 1110 --out doc/images/spare_sites_h2.png

# Placement picture
PICTURE := $(BUILD)/isonzo_placed.png
# The viewer draws single cells only from about 1200 pixels across, so the
# picture is drawn at that width and then cut down to 16 colours.
$(PICTURE): $(LAYOUT_DIR)/8_placed.odb flow/picture.tcl
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PICTURE=$(abspath $(REPORT_DIR))/placed_full.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	convert $(REPORT_DIR)/placed_full.png -colors 16 PNG8:$@
picture: $(PICTURE)

# Small picture of the final base revision for the README, committed with this rule as its generator
ROUTED_PICTURE := doc/images/isonzo_routed.png
routed-picture: $(FINAL).def flow/picture.tcl
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def PICTURE=$(abspath $(REPORT_DIR))/routed_full.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }
	convert $(REPORT_DIR)/routed_full.png -resize 800x -colors 16 PNG8:$(ROUTED_PICTURE)

clean:
	rm -rf $(BUILD)
include eco.mk
