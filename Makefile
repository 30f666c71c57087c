# Isonzo-CS block build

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
TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef)
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
SIGNOFF_SDC_DIR := /opt/signoff

SDC := constraints/isonzo_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# Without the design file the synthesis stamp names it, and make stops there.
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))'),$(DESIGN_JSON))
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(filter-out $(DESIGN_JSON),$(call design_field,inc))

SIGNOFF_CONFIG ?= signoff/isonzo.toml

export THREADS LIB_SLOW TECH_LEF CELL_LEF SRAM_LIBS SRAM_LEFS DONT_USE SIGNOFF_SDC_DIR SDC TOP

include tools/tools.mk
include verify.mk

.PHONY: all kit synth floorplan pdn place ci-flow picture congestion clean check-floorplan test-floorplan-check test-timing-check equiv early FORCE

all: place

# Content stamps: a stage reruns when the content of its inputs changes, not their dates.
# $(1) stamp file, $(2) input files, $(3) words that count too
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Kit views
KIT_STAMP := $(KIT_DIR)/views.inputs
$(eval $(call stamp_rule,$(KIT_STAMP),flow/kit/sram_views.py $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)))
$(SRAM_LIBS) $(SRAM_LEFS) &: $(KIT_STAMP)
	python3 flow/kit/sram_views.py --kit $(SRAM_KIT) --out $(KIT_DIR)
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
STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_pdn 6_global_place 7_scan_stitch 8_placed
SCRIPT_1_floorplan := flow/floorplan.tcl
SCRIPT_2_macros := flow/macros.tcl
SCRIPT_3_pins := flow/pins.tcl
SCRIPT_4_scan_swap := flow/scan_swap.tcl
SCRIPT_5_pdn := flow/pdn.tcl
SCRIPT_6_global_place := flow/global_place.tcl
SCRIPT_7_scan_stitch := flow/scan_stitch.tcl
SCRIPT_8_placed := flow/detail_place.tcl

# $(1) stage, $(2) stage before it
define layout_stage
$(eval $(call stamp_rule,$(LAYOUT_DIR)/$(1).inputs,$(if $(2),$(LAYOUT_DIR)/$(2).odb,$(SYNTH_NETLIST)) $(SCRIPT_$(1)) flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS)))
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

PLACED_DEF := $(LAYOUT_DIR)/8_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_placed.v

floorplan: $(LAYOUT_DIR)/4_scan_swap.odb
pdn: $(LAYOUT_DIR)/5_pdn.odb
place: $(LAYOUT_DIR)/8_placed.odb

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

equiv: $(LAYOUT_DIR)/8_placed.odb
	$(call equiv_command,$(EQUIV_DIR),$(SYNTH_DIR)/reference.v,$(SYNTH_DIR)/stages,$(PLACED_NETLIST))

early: $(LAYOUT_DIR)/8_placed.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(LAYOUT_DIR)/8_placed.odb
	python3 checks/floorplan_check.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	  --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(SRAM_LEFS))

# The check must fail on the committed bad floorplan.
test-floorplan-check: kit
	@if python3 checks/floorplan_check.py --def tests/cases/floorplan_bad/placed.def \
	  --settings tests/cases/floorplan_bad/settings.tcl --cell-lef $(CELL_LEF) \
	  $(addprefix --macro-lef ,$(SRAM_LEFS)); then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	else echo "floorplan check failed the bad floorplan, as it must"; fi

ci-flow: $(REPORT_DIR)/timing.ok
	$(MAKE) test-timing-check
	$(MAKE) test-floorplan-check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# Trial global route for the congestion map; not part of CI
congestion: $(LAYOUT_DIR)/8_placed.odb
	@mkdir -p $(REPORT_DIR)
	STAGE_IN=$(LAYOUT_DIR)/8_placed.odb REPORT_DIR=$(REPORT_DIR) \
	  $(call pnr_command,flow/congestion.tcl,$(LOG_DIR)/congestion.log)
	grep -E 'overflow|Total|GRT-' $(LOG_DIR)/congestion.log | tail -20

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

clean:
	rm -rf $(BUILD)
