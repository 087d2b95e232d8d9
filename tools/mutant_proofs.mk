# Proofs that the top's mutant survivors 6, 8 and 21 change nothing, each at the module that holds
# its mutation; scripts in checks/mutant_proofs/, outputs in build/checks/mutant_proofs/

MUTANT_PROOFS := $(BUILD)/checks/mutant_proofs
MUTANT_SURVIVORS := 6 8 21
MUTANT_NEGATIVES := 5 96
MUTANT_PROOF_SECONDS ?= 2400

# The survivors run side by side, one thread each. A time-out, a crash or no verdict fails.
mutant_proofs = mkdir -p $(MUTANT_PROOFS); \
	for survivor in $(1); do \
	  { timeout $$(( $(MUTANT_PROOF_SECONDS) + 300 )) python3 checks/mutant_proofs/prove.py $$survivor \
	      $(MUTANT_PROOFS)/s$$survivor $(MUTANT_PROOF_SECONDS) > $(MUTANT_PROOFS)/s$$survivor.line 2>&1 \
	    || grep -q '^\(PASS\|FAIL\) mutant-proof' $(MUTANT_PROOFS)/s$$survivor.line \
	    || echo "FAIL mutant-proof survivor $$survivor: the driver stopped" >> $(MUTANT_PROOFS)/s$$survivor.line; } & \
	done; wait; \
	status=0; \
	for survivor in $(1); do \
	  cat $(MUTANT_PROOFS)/s$$survivor.line; \
	  grep -q '^PASS mutant-proof' $(MUTANT_PROOFS)/s$$survivor.line || status=1; \
	done

.PHONY: check-mutant-proofs check-mutant-proofs-negative
check-mutant-proofs:
	@$(call mutant_proofs,$(MUTANT_SURVIVORS)); exit $$status

# Two mutants that the testbench catches; each proof must end with a counterexample, so the
# target fails, as it should.
check-mutant-proofs-negative:
	@$(call mutant_proofs,$(MUTANT_NEGATIVES)); exit $$status

# The equivalence tool's attempt, which ends without an answer on these miters (exit 2): the
# reference of the original against the mutant's reference lowered to Yosys's gate cells, since the
# tool takes word cells in the golden design only. It is kept to show why the model checker stands in.
EQ_MUTANT_DIR = $(realpath $(BUILD))/checks/mutant_proofs/eqcheck
EQ_MUTANT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQ_MUTANT_SECONDS ?= 600
eq_mutant_mutation_6 := 6h
eq_mutant_top_6 := nfp_hub
eq_mutant_top_8 := nfp_ingress
eq_mutant_top_21 := nfp_tile
eq_mutant_parameters_6 := -parameter HUB=3
eq_mutant_clock_6 := clk
eq_mutant_clock_8 := clk
eq_mutant_clock_21 := clk_core
eq_mutant_reset_6 := reset_n_in
eq_mutant_reset_8 := reset_n
eq_mutant_reset_21 := rst_core_n
eq_mutant_files = $(1)/nfp_pkg.sv $(1)/nfp_kernel_pkg.sv $(filter-out %/nfp_pkg.sv %/nfp_kernel_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

define eq_mutant_rules
$(EQ_MUTANT_DIR)/s$(1)/eqcheck.status: $(RTL) checks/mutant_proofs/mutate.py tools/mutant_proofs.mk
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	python3 checks/mutant_proofs/mutate.py $(or $(eq_mutant_mutation_$(1)),$(1)) rtl $$(@D)/rtl_mutant > $$(@D)/mutate.log
	for design in gold mutant; do \
	  if [ $$$$design = gold ]; then source=$(abspath rtl); else source=$$(@D)/rtl_mutant; fi; \
	  printf '%s\n' "read_liberty $(EQ_MUTANT_LIBS)" \
	    "read_rtl -top $(eq_mutant_top_$(1)) $(eq_mutant_parameters_$(1)) -blackbox fakeram_256x64 -ignore_assertions $$$$(for f in $$$$source/nfp_pkg.sv $$$$source/nfp_kernel_pkg.sv $$$$(ls $$$$source/*.sv | grep -v 'nfp_pkg.sv\|nfp_kernel_pkg.sv'); do printf '%s ' $$$$f; done) $(abspath tb/models/fakeram_256x64.sv)" \
	    "write_reference -findings $$(@D)/in/$$$$design.findings $$(@D)/in/$$$$design.v" > $$(@D)/$$$$design.tcl; \
	  $(GATESYN) $$(@D)/$$$$design.tcl > $$(@D)/$$$$design.log 2>&1 || exit 1; \
	done
	TMPDIR=/tmp yosys -q -l $$(@D)/lower.log -p "read_liberty -lib $(EQ_MUTANT_LIBS); read_verilog -lib checks/mutant_proofs/boxes.v; \
	  read_verilog -icells $$(@D)/in/mutant.v; hierarchy -top $(eq_mutant_top_$(1)); techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr $$(@D)/in/mutant_gates.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/gold.v', 'in/gold.v.boxes']" \
	  "  - ['in/mutant_gates.v', 'in/gold.v.boxes']" \
	  "verilog_design1_top: $(eq_mutant_top_$(1))" \
	  "verilog_design2_top: $(eq_mutant_top_$(1))" \
	  "liberty_files: [$(EQ_MUTANT_LIBS)]" \
	  "mode: reset" \
	  "registers: free" \
	  "reset: {$(eq_mutant_reset_$(1)): 0}" \
	  "reset_cycles: 24" \
	  "unset_registers: coupled" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['$(eq_mutant_clock_$(1))']" \
	  "constants: {scan_en: 0}" \
	  "report_json: report.json" \
	  "trace_vcd: difference.vcd" \
	  "threads: 1" \
	  "budget_wall_s: $(EQ_MUTANT_SECONDS)" > $$(@D)/job.yaml
	cd $$(@D) && start=$$$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  echo "$$$$? $$$$(( $$$$(date +%s) - start ))" > eqcheck.status
endef
$(foreach survivor,$(MUTANT_SURVIVORS),$(eval $(call eq_mutant_rules,$(survivor))))

.PHONY: eqcheck-mutant-proofs
eqcheck-mutant-proofs:
	$(MAKE) --no-print-directory -j3 $(foreach survivor,$(MUTANT_SURVIVORS),$(EQ_MUTANT_DIR)/s$(survivor)/eqcheck.status)
	@for survivor in $(MUTANT_SURVIVORS); do \
	  read status seconds < $(EQ_MUTANT_DIR)/s$$survivor/eqcheck.status; \
	  echo "survivor $$survivor: exit $$status after $$seconds s: $$(grep -o 'Verdict: .*' $(EQ_MUTANT_DIR)/s$$survivor/eqcheck.log | cut -c1-160)"; \
	done
