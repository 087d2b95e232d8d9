# Tool invocations of the build: gatesyn synthesizes, laypnr runs the stock flow's steps,
# openroad draws the pictures (laypnr draws none).

GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := /usr/local/bin/laypnr
OPENROAD := openroad
PYTHON := $(or $(PYTHON_EXE),python3)

# laypnr's own limits on the clock tree: skew, which it spends on timing unless bounded, and the
# slew at register clock pins (60 ps at SS keeps them under the 60 ps that sign-off allows at TT)
CTS_LIMITS := -max_skew 25 -max_slew 60

# one stock-flow call for a level and a stage folder; its steps run one after the other, also
# under make -j
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  WORK_HOME=$(abspath $(BUILD)/$(1)) \
  RESULTS_DIR=$(abspath $(BUILD)/$(1)/$(2)) \
  LOG_DIR=$(abspath $(BUILD)/$(1)/$(2)/logs) \
  REPORTS_DIR=$(abspath $(BUILD)/$(1)/$(2)/reports) \
  OBJECTS_DIR=$(abspath $(BUILD)/$(1)/objects) \
  SDC_FILE=$(abspath $(BUILD)/$(1)/$(2)/1_2_yosys.sdc) \
  FLOW_SDC=$(abspath $(call sdc,$(1))) \
  TOOL_HOOKS=$(abspath tools) \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  TILE_GDS=$(abspath $(BUILD)/nfp_tile/final/nfp_tile.gds) \
  CTS_LIMITS='$(CTS_LIMITS)' \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
  DONT_USE_CELLS='$(FLOW_DONT_USE_$(1))'

# views for pictures
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# records of earlier stages that the reports read, where the level has them
carry = for file in $(3); do if test -f $$(@D)/../$(1)/$$$$file; then cp $$(@D)/../$(1)/$$$$file $(2)/; fi; done

define level_rules
# synthesis
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	DESIGN_NAME=$(1) RESULTS_DIR=$$(abspath $$(@D)) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  LIB_FILES='$(SLOW_LIBS) $(if $(filter nfp_top,$(1)),$(SRAM_LIB) $(abspath $(TILE_VIEWS)/nfp_tile_ss.lib))' \
	  SYNTH_BLACKBOXES='$(if $(filter nfp_top,$(1)),nfp_tile)' \
	  VERILOG_FILES='$(abspath $(RTL))' \
	  SDC_DIR=/opt/signoff SDC_FILE=$(abspath $(call sdc,$(1))) \
	  $(GATESYN) --run-record $$(abspath $$(@D))/run.json tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $$(@D)/synth.log

# floorplan: netlist into the database, floorplan, pins, scan swap, macros, taps, grid, bit slices
$(BUILD)/$(1)/floorplan/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth/$(1).v $$(@D)/1_2_yosys.v
	echo "source $(abspath $(call sdc,$(1)))" > $$(@D)/1_2_yosys.sdc
	$$(call orfs,$(1),floorplan) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement: a first placement, scan stitching, timing-driven placement
$(BUILD)/$(1)/global_place/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/global_place.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/floorplan/2_floorplan.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $$(@D)/
	$(call carry,floorplan,$$(@D),bit_slices.txt)
	$$(call orfs,$(1),global_place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$(BUILD)/$(1)/place/3_place.odb: $(BUILD)/$(1)/stamps/place.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/global_place/3_3_place_gp.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $$(@D)/
	$(call carry,global_place,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call orfs,$(1),place) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# spare cells, in groups among the units, legalized with every other cell held
$(BUILD)/$(1)/spares/3_place.odb: $(BUILD)/$(1)/stamps/spares.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/place/3_place.sdc $$(@D)/
	$(call carry,place,$$(@D),bit_slices.txt scan_chains.txt)
	DATABASE_IN=$$(abspath $(BUILD)/$(1)/place/3_place.odb) DATABASE_OUT=$$(abspath $$@) \
	  SPARE_GROUPS=$(abspath flow/$(1)/spares.tcl) BIT_SLICES=$$(abspath $$(@D))/bit_slices.txt \
	  $(LAYPNR) -exit -no_init $(abspath flow/common/spares.tcl) > $$(@D)/spares.log 2>&1 \
	  || { tail -20 $$(@D)/spares.log; exit 1; }
	grep -E "FLW-093[23]" $$(@D)/spares.log

# clock tree, then timing repair against the tree's mean arrival
$(BUILD)/$(1)/cts/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/spares/3_place.odb $(BUILD)/$(1)/spares/3_place.sdc $$(@D)/
	$(call carry,spares,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call orfs,$(1),cts) do-4_1_cts do-4_cts

# global routing with repair on its wires
$(BUILD)/$(1)/global_route/5_1_grt.odb: $(BUILD)/$(1)/stamps/global_route.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/cts/4_cts.odb $(BUILD)/$(1)/cts/4_cts.sdc $$(@D)/
	$(call carry,cts,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call orfs,$(1),global_route) do-5_1_grt

# detailed routing and filler cells
$(BUILD)/$(1)/route/5_route.odb: $(BUILD)/$(1)/stamps/route.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/global_route/5_1_grt.odb $(BUILD)/$(1)/global_route/5_1_grt.sdc $$(@D)/
	$(call carry,global_route,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call orfs,$(1),route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and netlist ahead of extraction, reports, then the GDS with the cells
# as instances
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/stamps/final.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/route/5_route.odb $(BUILD)/$(1)/route/5_route.sdc $$(@D)/
	$(call carry,route,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call orfs,$(1),final) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cd $$(@D) && cp 6_final.def $(1).def && cp 6_final.v $(1).v && cp 6_final.spef $(1).spef
	$(PYTHON) flow/common/stable_gds.py $$(@D)/6_final.gds $$@

# placed design as DEF, for the early sign-off run and for pictures
$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/3_place.odb flow/common/write_def.tcl
	DATABASE=$$(abspath $$<) DEF=$$(abspath $$@) $(LAYPNR) -exit -no_init $(abspath flow/common/write_def.tcl) \
	  > $$(@D)/write_def.log 2>&1 || { tail $$(@D)/write_def.log; exit 1; }

$(BUILD)/$(1)/global_place/$(1).def: $(BUILD)/$(1)/global_place/3_3_place_gp.odb flow/common/write_def.tcl
	DATABASE=$$(abspath $$<) DEF=$$(abspath $$@) $(LAYPNR) -exit -no_init $(abspath flow/common/write_def.tcl) \
	  > $$(@D)/write_def.log 2>&1 || { tail $$(@D)/write_def.log; exit 1; }

# layout picture
runs/$(1)_placed.png: $(BUILD)/$(1)/place/$(1).def flow/common/picture.tcl
	cd $(BUILD)/$(1)/place && QT_QPA_PLATFORM=offscreen LEVEL=$(1) PICTURE=$$(abspath $$@) \
	  LEF_FILES='$(PICTURE_LEFS) $(if $(filter nfp_top,$(1)),$(abspath $(TILE_VIEWS)/nfp_tile.lef))' \
	  $(OPENROAD) -exit -no_init $(abspath flow/common/picture.tcl) > picture.log 2>&1 \
	  || { tail picture.log; exit 1; }

runs/$(1)_routed.png: $(FINAL_DIR_$(1))/$(1).gds flow/common/picture.tcl
	cd $(FINAL_DIR_$(1)) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) ROUTED=1 PICTURE=$$(abspath $$@) \
	  LEF_FILES='$(PICTURE_LEFS) $(if $(filter nfp_top,$(1)),$(abspath $(TILE_VIEWS)/nfp_tile.lef))' \
	  $(OPENROAD) -exit -no_init $(abspath flow/common/picture.tcl) > picture.log 2>&1 \
	  || { tail picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Tile views for the top from the routed tile, each in a session of its own: with several corners
# loaded, every timing view gets the slow clock-to-output. The constraints leave out the inputs'
# driving cell, which the view would count into every arc.
view_session = DATABASE=$(abspath $(BUILD)/nfp_tile/final/6_final.odb) SPEF=$(abspath $(BUILD)/nfp_tile/final/6_final.spef) \
  VIEW_SDC=$(abspath $(TILE_VIEWS)/views.sdc) VIEW=$(1) VIEW_FILE=$(abspath $(TILE_VIEWS)/$(2)) LIB_FILES='$(3)' \
  $(LAYPNR) -exit -no_init $(abspath flow/common/views.tcl) > $(TILE_VIEWS)/$(basename $(2)).log 2>&1 \
  || { tail $(TILE_VIEWS)/$(basename $(2)).log; exit 1; }

$(TILE_VIEW_FILES) &: $(BUILD)/nfp_tile/stamps/views.sha
	rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
	grep -v '^ *set_driving_cell' $(call sdc,nfp_tile) > $(TILE_VIEWS)/views.sdc
	$(call view_session,abstract,nfp_tile.lef,$(SLOW_LIBS))
	$(call view_session,timing,nfp_tile_ss.lib,$(SLOW_LIBS))
	$(call view_session,timing,nfp_tile_tt.lib,$(TYPICAL_LIBS))
	$(call view_session,timing,nfp_tile_ff.lib,$(FAST_LIBS))

# Equivalence of the tile's last netlist in CI (after global placement) and the RTL. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the real folder with the
# inputs one folder below. Scan is held off and the scan outputs are left out on both sides.
EQ_DIR = $(realpath $(BUILD))/nfp_tile/eqcheck
EQ_LIBS = $(SLOW_LIBS)

.PHONY: eqcheck-nfp_tile equivalence-nfp_tile
equivalence-nfp_tile: eqcheck-nfp_tile
eqcheck-nfp_tile: $(BUILD)/nfp_tile/global_place/3_3_place_gp.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD)/nfp_tile/synth/hints $(EQ_DIR)/in/hints
	DATABASE=$(abspath $(BUILD)/nfp_tile/global_place/3_3_place_gp.odb) NETLIST=$(EQ_DIR)/in/net.v \
	  $(LAYPNR) -exit -no_init $(abspath flow/common/write_netlist.tcl) > $(EQ_DIR)/write_netlist.log 2>&1
	$(GATESYN) ref --top nfp_tile $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(abspath $(RTL)) > $(EQ_DIR)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: nfp_tile" \
	  "verilog_design2_top: nfp_tile" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "report_json: report.json" \
	  "budget_wall_s: 900" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# Hand-off views of the top for chip integration: GDS, LEF, Liberty at SS, TT and FF (one session
# a corner, constraints without the inputs' driving cell), netlist, the SDC of each mode, and the SPEF
# of each corner as the sign-off run extracted it, so make signoff comes first.
HANDOFF := $(BUILD)/handoff
handoff_session = DATABASE=$(abspath $(FINAL_DIR_nfp_top)/6_final.odb) SPEF=$(abspath $(FINAL_DIR_nfp_top)/6_final.spef) \
  VIEW_SDC=$(abspath $(HANDOFF)/views.sdc) VIEW=$(1) VIEW_FILE=$(abspath $(HANDOFF)/$(2)) LIB_FILES='$(3)' \
  $(LAYPNR) -exit -no_init $(abspath flow/common/views.tcl) > $(HANDOFF)/$(basename $(2)).log 2>&1 \
  || { tail $(HANDOFF)/$(basename $(2)).log; exit 1; }

.PHONY: handoff
handoff: routed-nfp_top $(TILE_VIEW_FILES)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	grep -v '^ *set_driving_cell' constraints/nfp_top/func.sdc > $(HANDOFF)/views.sdc
	$(call handoff_session,abstract,nfp_top.lef,$(SLOW_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/nfp_tile_ss.lib)
	$(call handoff_session,timing,nfp_top_ss.lib,$(SLOW_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/nfp_tile_ss.lib)
	$(call handoff_session,timing,nfp_top_tt.lib,$(TYPICAL_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/nfp_tile_tt.lib)
	$(call handoff_session,timing,nfp_top_ff.lib,$(FAST_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/nfp_tile_ff.lib)
	cp $(FINAL_DIR_nfp_top)/nfp_top.gds $(FINAL_DIR_nfp_top)/nfp_top.v $(HANDOFF)/
	cp $(BUILD)/nfp_tile/final/nfp_tile.gds $(BUILD)/nfp_tile/final/nfp_tile.v $(HANDOFF)/
	cp $(TILE_VIEW_FILES) $(HANDOFF)/
	for level in $(LEVELS); do \
	  for corner in SS TT FF; do \
	    cp $(SIGNOFF_DIR)/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	  done; \
	  for mode in func shift; do cp constraints/$$level/$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; done; \
	done
	cp flow/nfp_tile/bit_slices.tcl $(HANDOFF)/
	$(foreach level,$(LEVELS),$(PYTHON) eco/spare_list.py $(FINAL_DIR_$(level))/$(level).def \
	  $(HANDOFF)/$(level)_spares.txt &&) true
	ls -l $(HANDOFF)
