# Tool invocations of the speed grades (specification, Speed grades). A grade's level LEVEL_GRADE
# (nfp_tile_1100, nfp_top_1100) builds its design (nfp_tile, nfp_top) into build/LEVEL_GRADE from
# grade-only files: flow/LEVEL_GRADE/config.mk, which takes the 1.0 GHz level's config and changes
# what the grade changes, and constraints/LEVEL_GRADE. These rules follow the 1.0 GHz rules in
# tools/flow.mk stage by stage, with the grade's folders, configuration, constraints and tile, and
# change none of the inputs that the 1.0 GHz stamps hash.
#
# $(1): grade level, $(2): design, $(3): grade

grade_of = $(lastword $(subst _, ,$(1)))
grade_base = $(patsubst %_$(call grade_of,$(1)),%,$(1))
# folders and files of a grade level
grade_dir = $(BUILD)/$(1)
grade_tile = nfp_tile_$(call grade_of,$(1))
grade_views = $(BUILD)/$(call grade_tile,$(1))/views
grade_view_files = $(addprefix $(call grade_views,$(1))/,nfp_tile.lef nfp_tile_ss.lib nfp_tile_tt.lib nfp_tile_ff.lib)

# one stock-flow call for a grade level and a stage folder, with the stage's don't-use list
grade_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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
  FLOW_SDC=$(abspath constraints/$(1)/flow.sdc) \
  TOOL_HOOKS=$(abspath tools) \
  TILE_VIEWS=$(abspath $(call grade_views,$(1))) \
  TILE_GDS=$(abspath $(BUILD)/$(call grade_tile,$(1))/final/nfp_tile.gds) \
  BASE_DEF=$(abspath $(BUILD)/$(3)/final/$(3).def) \
  CTS_LIMITS='$(CTS_LIMITS)' \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/$(3).v) \
  DONT_USE_CELLS='$(or $(GRADE_DONT_USE_$(1)_$(2)),$(GRADE_DONT_USE_$(1)))' \
  $(GRADE_ORFS_VARS_$(1)_$(2))

# A stage listed in GRADE_SOURCED_SDC_LEVEL starts from a constraints file that only sources the
# level's constraints, in place of the one that the stage before wrote (Makefile gives the reasons).
grade_stage_sdc = $(if $(filter $(3),$(GRADE_SOURCED_SDC_$(1))),echo "source $(abspath constraints/$(1)/flow.sdc)" > $(2))

# routed database that the final stage starts from: the ECO's where the level has a patch (below)
grade_routed = $(if $(GRADE_ECO_PATCH_$(1)),$(BUILD)/$(1)/eco,$(BUILD)/$(1)/route)

# $(1): grade level, $(3): design
define grade_rules
# synthesis of the RTL at the grade's clock
$(BUILD)/$(1)/synth/$(3).v: $(BUILD)/$(1)/stamps/synth.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	DESIGN_NAME=$(3) RESULTS_DIR=$$(abspath $$(@D)) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  LIB_FILES='$(SLOW_LIBS) $(if $(filter nfp_top,$(3)),$(SRAM_LIB) $(abspath $(call grade_views,$(1))/nfp_tile_ss.lib))' \
	  SYNTH_BLACKBOXES='$(if $(filter nfp_top,$(3)),nfp_tile)' \
	  VERILOG_FILES='$(abspath $(RTL))' \
	  SDC_DIR=/opt/signoff SDC_FILE=$(abspath constraints/$(1)/flow.sdc) SIGNOFF_CORNER=SS \
	  $(GATESYN) --run-record $$(abspath $$(@D))/run.json $(GRADE_SYNTH_SCRIPT_$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $$(@D)/synth.log

$(BUILD)/$(1)/floorplan/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth/$(3).v $$(@D)/1_2_yosys.v
	echo "source $(abspath constraints/$(1)/flow.sdc)" > $$(@D)/1_2_yosys.sdc
	$$(call grade_orfs,$(1),floorplan,$(3)) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(BUILD)/$(1)/global_place/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/global_place.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/floorplan/2_floorplan.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $$(@D)/
	$(call carry,floorplan,$$(@D),bit_slices.txt)
	$$(call grade_orfs,$(1),global_place,$(3)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/$(1)/place/3_place.odb: $(BUILD)/$(1)/stamps/place.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/global_place/3_3_place_gp.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $$(@D)/
	$(call carry,global_place,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call grade_orfs,$(1),place,$(3)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# spare cells by the 1.0 GHz grade's plan
$(BUILD)/$(1)/spares/3_place.odb: $(BUILD)/$(1)/stamps/spares.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/place/3_place.sdc $$(@D)/
	$(call carry,place,$$(@D),bit_slices.txt scan_chains.txt)
	DATABASE_IN=$$(abspath $(BUILD)/$(1)/place/3_place.odb) DATABASE_OUT=$$(abspath $$@) \
	  SPARE_GROUPS=$(abspath flow/$(3)/spares.tcl) BIT_SLICES=$$(abspath $$(@D))/bit_slices.txt \
	  $(LAYPNR) -exit -no_init $(abspath flow/common/spares.tcl) > $$(@D)/spares.log 2>&1 \
	  || { tail -20 $$(@D)/spares.log; exit 1; }
	grep -E "FLW-093[23]" $$(@D)/spares.log

$(BUILD)/$(1)/cts/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/spares/3_place.odb $(BUILD)/$(1)/spares/3_place.sdc $$(@D)/
	$(call carry,spares,$$(@D),bit_slices.txt scan_chains.txt)
	$$(call grade_orfs,$(1),cts,$(3)) do-4_1_cts do-4_cts

$(BUILD)/$(1)/global_route/5_1_grt.odb: $(BUILD)/$(1)/stamps/global_route.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/cts/4_cts.odb $(BUILD)/$(1)/cts/4_cts.sdc $$(@D)/
	$(call carry,cts,$$(@D),bit_slices.txt scan_chains.txt)
	$(call grade_stage_sdc,$(1),$$(@D)/4_cts.sdc,global_route)
	$$(call grade_orfs,$(1),global_route,$(3)) do-5_1_grt

$(BUILD)/$(1)/route/5_route.odb: $(BUILD)/$(1)/stamps/route.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/global_route/5_1_grt.odb $(BUILD)/$(1)/global_route/5_1_grt.sdc $$(@D)/
	$(call carry,global_route,$$(@D),bit_slices.txt scan_chains.txt)
	$(call grade_stage_sdc,$(1),$$(@D)/5_1_grt.sdc,route)
	$$(call grade_orfs,$(1),route,$(3)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/$(1)/final/$(3).gds: $(BUILD)/$(1)/stamps/final.sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(call grade_routed,$(1))/5_route.odb $(BUILD)/$(1)/route/5_route.sdc $$(@D)/
	$(call carry,route,$$(@D),bit_slices.txt scan_chains.txt)
	$(call grade_stage_sdc,$(1),$$(@D)/5_route.sdc,final)
	$$(call grade_orfs,$(1),final,$(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cd $$(@D) && cp 6_final.def $(3).def && cp 6_final.v $(3).v && cp 6_final.spef $(3).spef
	$(PYTHON) flow/common/stable_gds.py $$(@D)/6_final.gds $$@

$(BUILD)/$(1)/place/$(3).def: $(BUILD)/$(1)/place/3_place.odb flow/common/write_def.tcl
	DATABASE=$$(abspath $$<) DEF=$$(abspath $$@) $(LAYPNR) -exit -no_init $(abspath flow/common/write_def.tcl) \
	  > $$(@D)/write_def.log 2>&1 || { tail $$(@D)/write_def.log; exit 1; }

runs/$(1)_placed.png: $(BUILD)/$(1)/place/$(3).def flow/common/picture.tcl
	cd $(BUILD)/$(1)/place && QT_QPA_PLATFORM=offscreen LEVEL=$(3) PICTURE=$$(abspath $$@) \
	  LEF_FILES='$(PICTURE_LEFS) $(if $(filter nfp_top,$(3)),$(abspath $(call grade_views,$(1))/nfp_tile.lef))' \
	  $(OPENROAD) -exit -no_init $(abspath flow/common/picture.tcl) > picture.log 2>&1 \
	  || { tail picture.log; exit 1; }

runs/$(1)_routed.png: $(BUILD)/$(1)/final/$(3).gds flow/common/picture.tcl
	cd $(BUILD)/$(1)/final && QT_QPA_PLATFORM=offscreen LEVEL=$(3) ROUTED=1 PICTURE=$$(abspath $$@) \
	  LEF_FILES='$(PICTURE_LEFS) $(if $(filter nfp_top,$(3)),$(abspath $(call grade_views,$(1))/nfp_tile.lef))' \
	  $(OPENROAD) -exit -no_init $(abspath flow/common/picture.tcl) > picture.log 2>&1 \
	  || { tail picture.log; exit 1; }
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_rules,$(level),,$(call grade_base,$(level)))))

# Metal-only ECO of a grade level on its routed database, for a level with a patch in
# GRADE_ECO_PATCH_LEVEL: eco/eco.tcl rewires the patch's spares and routes the nets that it touched
# on GRADE_ECO_LAYERS, and the final stage starts from its database. The DEFs before and after and
# the layers that changed stay beside it.
grade_layer = $(shell sed -n 's/^export $(2) = //p' flow/$(call grade_base,$(1))/config.mk)

define grade_eco_rules
$(BUILD)/$(1)/eco/5_route.odb: $(BUILD)/$(1)/stamps/eco.sha
	rm -rf $$(@D) && mkdir -p $$(@D)/reports
	BASE_DATABASE=$$(abspath $(BUILD)/$(1)/route/5_route.odb) PATCH=$$(abspath $(GRADE_ECO_PATCH_$(1))) \
	  ECO_LAYERS=$(GRADE_ECO_LAYERS) MIN_ROUTING_LAYER=$$(call grade_layer,$(1),MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$$(call grade_layer,$(1),MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$$(call grade_layer,$(1),MIN_CLK_ROUTING_LAYER) \
	  REPORTS_DIR=$$(abspath $$(@D))/reports ECO_DATABASE=$$(abspath $$@) TOOL_HOOKS=$(abspath tools) \
	  $(LAYPNR) -exit -no_init $(abspath eco/eco.tcl) > $$(@D)/eco.log 2>&1 \
	  || { tail -20 $$(@D)/eco.log; exit 1; }
	grep -E "FLW-0943|violations = " $$(@D)/eco.log | tail -2
	for stage in route eco; do \
	  DATABASE=$$(abspath $(BUILD)/$(1))/$$$$stage/5_route.odb DEF=$$(abspath $$(@D))/$$$$stage.def \
	    $(LAYPNR) -exit -no_init $(abspath flow/common/write_def.tcl) > $$(@D)/write_def_$$$$stage.log 2>&1 \
	    || { tail $$(@D)/write_def_$$$$stage.log; exit 1; }; \
	done
	$(PYTHON) eco/layer_diff.py $$(@D)/route.def $$(@D)/eco.def $$(@D)/reports/eco_layers.txt
	cat $$(@D)/reports/eco_layers.txt
endef
$(foreach level,$(GRADE_ECO_LEVELS),$(eval $(call grade_eco_rules,$(level),,$(call grade_base,$(level)))))

# The grade tile's views, each in a session of its own, from its constraints without the inputs'
# driving cell
define grade_view_rules
grade_view_session_$(1) = SIGNOFF_CORNER=$$(4) DATABASE=$(abspath $(BUILD)/$(1)/final/6_final.odb) SPEF=$(abspath $(BUILD)/$(1)/final/6_final.spef) \
  VIEW_SDC=$(abspath $(BUILD)/$(1)/views/views.sdc) VIEW=$$(1) VIEW_FILE=$(abspath $(BUILD)/$(1)/views)/$$(2) LIB_FILES='$$(3)' \
  $(LAYPNR) -exit -no_init $(abspath flow/common/views.tcl) > $(BUILD)/$(1)/views/$$(basename $$(2)).log 2>&1 \
  || { tail $(BUILD)/$(1)/views/$$(basename $$(2)).log; exit 1; }

$(call grade_view_files,$(1)) &: $(BUILD)/$(1)/stamps/views.sha
	rm -rf $(BUILD)/$(1)/views && mkdir -p $(BUILD)/$(1)/views
	grep -v '^ *set_driving_cell' constraints/$(1)/flow.sdc > $(BUILD)/$(1)/views/views.sdc
	$$(call grade_view_session_$(1),abstract,nfp_tile.lef,$(SLOW_LIBS),SS)
	$$(call grade_view_session_$(1),timing,nfp_tile_ss.lib,$(SLOW_LIBS),SS)
	$$(call grade_view_session_$(1),timing,nfp_tile_tt.lib,$(TYPICAL_LIBS),TT)
	$$(call grade_view_session_$(1),timing,nfp_tile_ff.lib,$(FAST_LIBS),FF)
endef
$(foreach level,$(filter nfp_tile_%,$(GRADE_LEVELS)),$(eval $(call grade_view_rules,$(level))))

# Hand-off views of a grade's top, as the 1.0 GHz grade's (tools/flow.mk), into a folder of its own
define grade_handoff_rules
GRADE_HANDOFF_$(1) := $(BUILD)/handoff_$(1)
grade_handoff_session_$(1) = DATABASE=$(abspath $(BUILD)/nfp_top_$(1)/final/6_final.odb) \
  SPEF=$(abspath $(BUILD)/nfp_top_$(1)/final/6_final.spef) VIEW_SDC=$(abspath $(BUILD)/handoff_$(1)/views.sdc) \
  VIEW=$$(1) VIEW_FILE=$(abspath $(BUILD)/handoff_$(1))/$$(2) LIB_FILES='$$(3)' \
  $(LAYPNR) -exit -no_init $(abspath flow/common/views.tcl) > $(BUILD)/handoff_$(1)/$$(basename $$(2)).log 2>&1 \
  || { tail $(BUILD)/handoff_$(1)/$$(basename $$(2)).log; exit 1; }

.PHONY: handoff-$(1)
handoff-$(1): final-nfp_top_$(1) views-nfp_tile_$(1)
	rm -rf $(BUILD)/handoff_$(1) && mkdir -p $(BUILD)/handoff_$(1)
	grep -v '^ *set_driving_cell' constraints/nfp_top_$(1)/func.sdc > $(BUILD)/handoff_$(1)/views.sdc
	$$(call grade_handoff_session_$(1),abstract,nfp_top.lef,$(SLOW_LIBS) $(SRAM_LIB) $(BUILD)/nfp_tile_$(1)/views/nfp_tile_ss.lib)
	$$(call grade_handoff_session_$(1),timing,nfp_top_ss.lib,$(SLOW_LIBS) $(SRAM_LIB) $(BUILD)/nfp_tile_$(1)/views/nfp_tile_ss.lib)
	$$(call grade_handoff_session_$(1),timing,nfp_top_tt.lib,$(TYPICAL_LIBS) $(SRAM_LIB) $(BUILD)/nfp_tile_$(1)/views/nfp_tile_tt.lib)
	$$(call grade_handoff_session_$(1),timing,nfp_top_ff.lib,$(FAST_LIBS) $(SRAM_LIB) $(BUILD)/nfp_tile_$(1)/views/nfp_tile_ff.lib)
	cp $(BUILD)/nfp_top_$(1)/final/nfp_top.gds $(BUILD)/nfp_top_$(1)/final/nfp_top.v $(BUILD)/handoff_$(1)/
	cp $(BUILD)/nfp_tile_$(1)/final/nfp_tile.gds $(BUILD)/nfp_tile_$(1)/final/nfp_tile.v $(BUILD)/handoff_$(1)/
	cp $(call grade_view_files,nfp_tile_$(1)) $(BUILD)/handoff_$(1)/
	for level in nfp_tile nfp_top; do \
	  for corner in SS TT FF; do \
	    cp $$(SIGNOFF_DIR)/$$$${level}_$(1)/parasitics/$$$$corner.spef \
	      $(BUILD)/handoff_$(1)/$$$${level}_$$$$(echo $$$$corner | tr A-Z a-z).spef || exit 1; \
	  done; \
	  for mode in func shift; do cp constraints/$$$${level}_$(1)/$$$$mode.sdc $(BUILD)/handoff_$(1)/$$$${level}_$$$$mode.sdc; done; \
	done
	cp flow/nfp_tile/bit_slices.tcl $(BUILD)/handoff_$(1)/
	for level in nfp_tile nfp_top; do \
	  $(PYTHON) eco/spare_list.py $(BUILD)/$$$${level}_$(1)/final/$$$$level.def $(BUILD)/handoff_$(1)/$$$${level}_spares.txt || exit 1; \
	done
	ls -l $(BUILD)/handoff_$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_handoff_rules,$(grade))))
