# Continuous integration. Every step runs and is counted; one failure does not stop the others.
CI_LOG := $(BUILD)/ci
CI_STEPS := model tile-units bench-rtl bench4 bench-top bench-tile place-tile floorplan-tile equivalence-tile early-tile early-top
CI_CORES ?= 12
TILE_CHAINS := $(shell sed -n "s/.*SCAN_TILE_CHAINS = \([0-9]*\);.*/\1/p" rtl/nfp_pkg.sv)
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(($$(date +%s) - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(($$(date +%s) - start)) s)"; tail -30 $(CI_LOG)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model and tile units
ci-model:
	python3 model/test_model.py

ci-bench4: check-bench4

# every run of tb/run.sh, with the probes and the crossing watch bound into the RTL
ci-bench-rtl:
	BUILD=$(BUILD)/tb_ci JOBS=4 tb/run.sh

ci-tile-units:
	$(MAKE) -C tests/tile all

# sign-off's function checks of both configurations, with mutants
ci-bench-top:
	signoff run signoff/nfp_top.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/nfp_top

ci-bench-tile:
	signoff run signoff/nfp_tile.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/nfp_tile

# tile through global placement, its reports and the floorplan and scan targets
ci-place-tile: ci-place

ci-floorplan-tile: $(BUILD)/nfp_tile/global_place/nfp_tile.def
	LEVEL=nfp_tile DEF=$< LEF_FILES='$(TILE_LEFS)' CONFIG=flow/nfp_tile/config.mk SCAN_CHAINS=$(TILE_CHAINS) \
	  SITES=$(BUILD)/nfp_tile/global_place/bit_slices.txt openroad -exit -no_init checks/floorplan.tcl

ci-equivalence-tile: equivalence-nfp_tile

# constraints and taps of both levels before routing
ci-early-tile: $(BUILD)/nfp_tile/global_place/nfp_tile.def
	signoff run signoff/nfp_tile.toml -j $(CI_CORES) --early $< --out $(BUILD)/signoff_ci/nfp_tile.early

ci-early-top: $(BUILD)/nfp_top/synth/nfp_top.v
	signoff run signoff/nfp_top.toml -j $(CI_CORES) --early $< --out $(BUILD)/signoff_ci/nfp_top.early
