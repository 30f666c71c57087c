# Equivalence of surviving mutants to the RTL, each at the ports of the module that it changes.
# The checker takes no word-level candidate, so the mutant's module is synthesized with its
# registers kept and proved against the reference of the unmutated module, from a reset.

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_WALL ?= 270
MUTANT_THREADS ?= 4
MUTANT_SURVIVORS := 21 92 99 100
MUTANT_KILLED := 11

# $(1) mutant number. Prints the verdict line, and ends with the checker's exit status.
define mutant_proof
dir=$(MUTANT_PROOF_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir/in && \
module=$$(python3 checks/mutant_rtl.py --number $(1) --module) && \
python3 checks/mutant_rtl.py --number $(1) --out $$dir/rtl > /dev/null && \
printf '%s\n' $(RTL_FILES) > $$dir/original.f && \
printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES)) > $$dir/mutant.f && \
cp $(LIB_SLOW) $$dir/in/cells.lib && \
$(SYNTH_TOOL) ref --top $$module --lib $(LIB_SLOW) --findings $$dir/in/reference.found \
  -o $$dir/in/reference.v -f $$dir/original.f > $$dir/reference.log 2>&1 && \
$(SYNTH_TOOL) --top $$module --lib $(LIB_SLOW) --same-polarity --registers keep --period 12000 \
  --threads $(MUTANT_THREADS) --stages $$dir/in/stages -o $$dir/in/mutant.v -f $$dir/mutant.f > $$dir/synth.log 2>&1 && \
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/mutant.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $$module"; \
  echo "verilog_design2_top: $$module"; \
  echo "liberty_files: ['in/cells.lib']"; \
  echo "coarse_cells: true"; \
  echo "mode: reset"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: 1"; \
  echo "unset_registers: coupled"; \
  echo "golden_x: free"; \
  echo "clock: [clk]"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(MUTANT_THREADS)"; \
  echo "budget_wall_s: $(MUTANT_WALL)"; \
  echo "report_json: report.json"; } > $$dir/job.yaml && \
cd $$(realpath $$dir) && { /usr/bin/time -f '%e s' -o time.txt $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
  echo "mutant $(1) ($$module): exit $$status, $$(tail -1 time.txt)"; grep -E 'Verdict|diagnosis: (points|no trace)' equiv.log | sed 's/^.*\] //'; grep -o '"why":"[^"]*"' report.json; exit $$status; }
endef

.PHONY: mutant-proofs test-mutant-proofs $(addprefix mutant-proof-,$(MUTANT_SURVIVORS) $(MUTANT_KILLED))

$(addprefix mutant-proof-,$(MUTANT_SURVIVORS) $(MUTANT_KILLED)): mutant-proof-%:
	@$(call mutant_proof,$*)

# Only exit 0 is a proof.
mutant-proofs:
	@status=0; for number in $(MUTANT_SURVIVORS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$number || { echo "mutant $$number: not proved"; status=1; }; \
	done; exit $$status

# A mutant that the testbench catches must come out as not equivalent (exit 1).
test-mutant-proofs:
	@( $(call mutant_proof,$(MUTANT_KILLED)) ); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "mutant $(MUTANT_KILLED): not equivalent, as it must be"; \
	  else echo "mutant $(MUTANT_KILLED): exit $$status where 1 was due"; exit 1; fi
