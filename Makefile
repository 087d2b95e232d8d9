# Elche-NFP: synthesis and layout of the tile and the top

BUILD := build
comma := ,
empty :=
space := $(empty) $(empty)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: place-nfp_tile place-nfp_top

# sources, packages first
PACKAGES := rtl/nfp_pkg.sv rtl/nfp_kernel_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

# Constraints: the flow reads flow.sdc of its level, which may source the mode files beside it.
# Until that exists a temporary file in build/flow stands in.
sdc = $(or $(wildcard constraints/$(1)/flow.sdc),$(BUILD)/flow/$(1).sdc)
sdc_inputs = $(or $(wildcard constraints/$(1)/*.sdc),$(BUILD)/flow/$(1).sdc)

# slow corner libraries, LVT ahead of SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS))))
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

# typical and fast corners, for the tile's views
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Cells kept out as the platform does, plus DFFHQx4, which has no scan twin. Registers and clock
# gates stay LVT. The flow may size scan flops, so SDF* is not barred there as the platform does.
# Layout repairs take LVT only, so the SLVT share stays near what synthesis chose, under the cap of
# a quarter of the cells: the timing-driven placement took the tile from 10% to 24% otherwise.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
FLOW_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL ICG*

# The top's hold repair may take the platform's delay cells HB1xp67 to HB4xp67, which the *xp* pattern
# bars with the weak cells: the clk_reg paths need 150 ps of hold uncertainty and the stream inputs a
# minimum delay of 0, and HB4xp67 gives about 31 ps at FF where BUFx2 gives 14, at the area of
# BUFx4. The other xp cells stay barred, named by their drive suffix.
WEAK_CELLS := *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67_* INVxp67_* \
  NAND2xp67_* NOR2xp67_* OAI31xp67_*
FLOW_DONT_USE_nfp_tile := $(FLOW_DONT_USE)
FLOW_DONT_USE_nfp_top := $(subst *xp*_ASAP7*,$(WEAK_CELLS),$(FLOW_DONT_USE))

# routed result of each level
FINAL_DIR_nfp_tile = $(BUILD)/nfp_tile/final
FINAL_DIR_nfp_top = $(BUILD)/nfp_top/final

# tile views for the top, from the routed tile: abstract, and timing at each corner
TILE_VIEWS := $(BUILD)/nfp_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/nfp_tile.lef $(TILE_VIEWS)/nfp_tile_ss.lib $(TILE_VIEWS)/nfp_tile_tt.lib \
  $(TILE_VIEWS)/nfp_tile_ff.lib

# layout hooks of each stage
COMMON := flow/common
FLOORPLAN_HOOKS = flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl \
  $(COMMON)/scan_swap.tcl $(wildcard flow/$(1)/bit_slices.tcl flow/$(1)/macros.tcl flow/$(1)/geometry.tcl)
GLOBAL_PLACE_HOOKS = flow/$(1)/config.mk $(COMMON)/scan_stitch.tcl $(COMMON)/place_settings.tcl \
  $(COMMON)/reports.tcl $(COMMON)/global_place_reports.tcl
PLACE_HOOKS = flow/$(1)/config.mk $(COMMON)/reports.tcl \
  $(COMMON)/detail_place_reports.tcl
CTS_HOOKS = flow/$(1)/config.mk $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/post_cts.tcl) $(COMMON)/post_cts.tcl \
  $(COMMON)/scan_reorder.tcl \
  $(COMMON)/constraints_after_tree.tcl $(COMMON)/reports.tcl
GLOBAL_ROUTE_HOOKS = flow/$(1)/config.mk $(wildcard flow/$(1)/global_route.tcl) $(COMMON)/global_route_settings.tcl \
  $(COMMON)/constraints_after_tree.tcl $(COMMON)/reports.tcl \
  $(COMMON)/global_route_reports.tcl
ROUTE_HOOKS = flow/$(1)/config.mk $(COMMON)/reports.tcl $(COMMON)/detail_route_reports.tcl tools/routed_repair.tcl \
  $(COMMON)/constraints_after_tree.tcl
FINAL_HOOKS = flow/$(1)/config.mk $(COMMON)/constraints_after_tree.tcl $(COMMON)/reports.tcl \
  $(COMMON)/final_reports.tcl $(wildcard flow/$(1)/final_report.tcl) $(COMMON)/stable_gds.py

# Stamps hold the hashes of a stage's inputs and are rewritten only when one of them changes, so
# a stage runs again for new content, never for a new date alone.
.PHONY: FORCE
FORCE:

# $(call stamp,level,stage,input files,settings)
define stamp
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

SYNTH_INPUTS_nfp_tile = $(RTL) $(call sdc_inputs,nfp_tile) tools/synth.tcl
SYNTH_INPUTS_nfp_top = $(RTL) $(call sdc_inputs,nfp_top) tools/synth.tcl $(TILE_VIEWS)/nfp_tile_ss.lib $(SRAM_LIB)
FLOORPLAN_INPUTS_nfp_tile = $(BUILD)/nfp_tile/synth/nfp_tile.v $(call sdc_inputs,nfp_tile) \
  $(call FLOORPLAN_HOOKS,nfp_tile)
FLOORPLAN_INPUTS_nfp_top = $(BUILD)/nfp_top/synth/nfp_top.v $(call sdc_inputs,nfp_top) \
  $(call FLOORPLAN_HOOKS,nfp_top) $(TILE_VIEW_FILES) tools/top_parts.tcl

LEVELS := nfp_tile nfp_top
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),synth,$(SYNTH_INPUTS_$(level)) tools/flow.mk,\
  $(DONT_USE) $(SLOW_LIBS))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),floorplan,$(FLOORPLAN_INPUTS_$(level)) tools/flow.mk,\
  $(FLOW_DONT_USE_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),global_place,\
  $(BUILD)/$(level)/floorplan/2_floorplan.odb $(BUILD)/$(level)/floorplan/2_floorplan.sdc $(call GLOBAL_PLACE_HOOKS,$(level)) tools/flow.mk,$(FLOW_DONT_USE_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),place,\
  $(BUILD)/$(level)/global_place/3_3_place_gp.odb $(BUILD)/$(level)/floorplan/2_floorplan.sdc $(call PLACE_HOOKS,$(level)) tools/flow.mk,$(FLOW_DONT_USE_$(level)))))
# The top's later stages time the tiles by their views at both corners, and its GDS takes in the
# tile's, so these count among their inputs too.
LATE_INPUTS_nfp_top = $(TILE_VIEW_FILES)
FINAL_INPUTS_nfp_top = $(TILE_VIEW_FILES) $(BUILD)/nfp_tile/final/nfp_tile.gds

SPARES_HOOKS = flow/$(1)/spares.tcl $(COMMON)/spares.tcl
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),spares,\
  $(BUILD)/$(level)/place/3_place.odb $(BUILD)/$(level)/place/3_place.sdc $(call SPARES_HOOKS,$(level)) tools/flow.mk,)))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),cts,\
  $(BUILD)/$(level)/spares/3_place.odb $(BUILD)/$(level)/spares/3_place.sdc $(call sdc_inputs,$(level)) $(call CTS_HOOKS,$(level)) $(LATE_INPUTS_$(level)) \
  tools/flow.mk,$(FLOW_DONT_USE_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),global_route,\
  $(BUILD)/$(level)/cts/4_cts.odb $(BUILD)/$(level)/cts/4_cts.sdc $(call sdc_inputs,$(level)) $(call GLOBAL_ROUTE_HOOKS,$(level)) \
  $(LATE_INPUTS_$(level)) tools/flow.mk,$(FLOW_DONT_USE_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),route,\
  $(BUILD)/$(level)/global_route/5_1_grt.odb $(BUILD)/$(level)/global_route/5_1_grt.sdc $(call ROUTE_HOOKS,$(level)) $(LATE_INPUTS_$(level)) tools/flow.mk,\
  $(FLOW_DONT_USE_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp,$(level),final,\
  $(BUILD)/$(level)/route/5_route.odb $(BUILD)/$(level)/route/5_route.sdc $(call sdc_inputs,$(level)) $(call FINAL_HOOKS,$(level)) \
  $(FINAL_INPUTS_$(level)) tools/flow.mk,$(FLOW_DONT_USE_$(level)))))
$(eval $(call stamp,nfp_tile,views,$(BUILD)/nfp_tile/final/nfp_tile.gds $(call sdc_inputs,nfp_tile) \
  flow/common/views.tcl tools/flow.mk,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)))

$(addprefix $(BUILD)/nfp_top/final/6_final.,v def odb): $(BUILD)/nfp_top/final/nfp_top.gds ;

# Each stage hands on its constraints beside its database, written by the same recipe.
STAGE_SDC := floorplan/2_floorplan place/3_place spares/3_place cts/4_cts global_route/5_1_grt route/5_route
$(foreach level,$(LEVELS),$(foreach stage,$(STAGE_SDC),\
  $(eval $(BUILD)/$(level)/$(stage).sdc: $(BUILD)/$(level)/$(stage).odb ;)))

include tools/flow.mk

# Speed grades (specification, Speed grades). The 1.0 GHz grade is the levels above. Each other grade
# builds its levels, LEVEL_GRADE, into build/LEVEL_GRADE from files of its own, flow/LEVEL_GRADE and
# constraints/LEVEL_GRADE, and from the same RTL. Nothing here changes an input of the 1.0 GHz stages.
GRADES := 1100
GRADE_LEVELS := $(foreach grade,$(GRADES),nfp_tile_$(grade) nfp_top_$(grade))
grade_hooks = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) constraints/$(1)/flow.sdc tools/grade.mk tools/hold_missed_only.tcl

# synthesis script and don't-use lists of each grade level, and of a stage where it differs
GRADE_SYNTH_SCRIPT_nfp_tile_1100 := tools/synth.tcl
GRADE_SYNTH_SCRIPT_nfp_top_1100 := tools/synth.tcl
GRADE_DONT_USE_nfp_tile_1100 := $(FLOW_DONT_USE_nfp_tile)
GRADE_DONT_USE_nfp_top_1100 := $(FLOW_DONT_USE_nfp_top)
# From the tree on, the top's repair may take SLVT logic cells (registers and clock gates stay LVT):
# after global routing the misses are a few enable and stream-port paths (specification, Speed grades).
$(foreach stage,cts global_route route final,\
  $(eval GRADE_DONT_USE_nfp_top_1100_$(stage) := $(filter-out *_ASAP7_75t_SL,$(FLOW_DONT_USE_nfp_top))))
grade_dont_use = $(or $(GRADE_DONT_USE_$(1)_$(2)),$(GRADE_DONT_USE_$(1)))
# The grade tile times SS, TT and FF in modes of their own from the tree on (specification, Speed
# grades, Tile hold recovery): those stages read the slow libraries alone and make the modes. Its
# later stages start from constraints that name no reference register, since the file that a stage
# writes names the one of its first mode, and OpenSTA must not delete an input delay that names one.
$(foreach stage,cts global_route route final,$(eval GRADE_ORFS_VARS_nfp_tile_1100_$(stage) := CORNERS=))
GRADE_SOURCED_SDC_nfp_tile_1100 := global_route route final
# The grade top's repair at the tree leaves m_axis_tready's hold to the repair on the global routes,
# by an exception that only its tree stage reads (constraints/nfp_top_1100/flow.sdc); global routing
# starts from the constraints without it.
GRADE_SOURCED_SDC_nfp_top_1100 := global_route
# The grade top's routed database takes a metal-only ECO before its final stage: one tile input that
# the hub delivers under the tile's hold budget takes a spare buffer (eco/nfp_top_1100_drain_addr.tcl,
# run r23). The nets that it touches are routed again on M2 and M3.
GRADE_ECO_PATCH_nfp_top_1100 := eco/nfp_top_1100_drain_addr.tcl
GRADE_ECO_LEVELS := $(foreach level,$(GRADE_LEVELS),$(if $(GRADE_ECO_PATCH_$(level)),$(level)))
GRADE_ECO_LAYERS := M2-M3

# stamps of a grade level $(1) of design $(2), stage by stage as the 1.0 GHz level's
define grade_stamps
$(call stamp,$(1),synth,$(RTL) $(wildcard constraints/$(1)/*.sdc) $(GRADE_SYNTH_SCRIPT_$(1)) tools/grade.mk \
  $(if $(filter nfp_top,$(2)),$(BUILD)/nfp_tile_$(call grade_of,$(1))/views/nfp_tile_ss.lib $(SRAM_LIB)),$(DONT_USE) $(SLOW_LIBS))
$(call stamp,$(1),floorplan,$(BUILD)/$(1)/synth/$(2).v $(call FLOORPLAN_HOOKS,$(2)) $(call grade_hooks,$(1)) \
  $(BUILD)/$(2)/final/$(2).def flow/common/pins_from_def.tcl \
  $(if $(filter nfp_top,$(2)),$(call grade_view_files,$(1)) tools/top_parts.tcl),$(call grade_dont_use,$(1),floorplan))
$(call stamp,$(1),global_place,$(BUILD)/$(1)/floorplan/2_floorplan.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc \
  $(call GLOBAL_PLACE_HOOKS,$(2)) $(call grade_hooks,$(1)),$(call grade_dont_use,$(1),global_place))
$(call stamp,$(1),place,$(BUILD)/$(1)/global_place/3_3_place_gp.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc \
  $(call PLACE_HOOKS,$(2)) $(call grade_hooks,$(1)),$(call grade_dont_use,$(1),place))
$(call stamp,$(1),spares,$(BUILD)/$(1)/place/3_place.odb $(BUILD)/$(1)/place/3_place.sdc $(call SPARES_HOOKS,$(2)) \
  tools/grade.mk,)
$(call stamp,$(1),cts,$(BUILD)/$(1)/spares/3_place.odb $(BUILD)/$(1)/spares/3_place.sdc $(call CTS_HOOKS,$(2)) \
  $(call grade_hooks,$(1)) $(if $(filter nfp_top,$(2)),$(call grade_view_files,$(1))),$(call grade_dont_use,$(1),cts))
$(call stamp,$(1),global_route,$(BUILD)/$(1)/cts/4_cts.odb $(BUILD)/$(1)/cts/4_cts.sdc $(call GLOBAL_ROUTE_HOOKS,$(2)) \
  $(call grade_hooks,$(1)) $(if $(filter nfp_top,$(2)),$(call grade_view_files,$(1))),$(call grade_dont_use,$(1),global_route))
$(call stamp,$(1),route,$(BUILD)/$(1)/global_route/5_1_grt.odb $(BUILD)/$(1)/global_route/5_1_grt.sdc \
  $(call ROUTE_HOOKS,$(2)) $(call grade_hooks,$(1)) $(if $(filter nfp_top,$(2)),$(call grade_view_files,$(1))),\
  $(call grade_dont_use,$(1),route))
$(if $(GRADE_ECO_PATCH_$(1)),$(call stamp,$(1),eco,$(BUILD)/$(1)/route/5_route.odb $(GRADE_ECO_PATCH_$(1)) \
  eco/eco.tcl eco/layer_diff.py tools/eco_net_layers.tcl flow/common/write_def.tcl tools/grade.mk \
  $(call grade_hooks,$(1)),$(GRADE_ECO_LAYERS)))
$(call stamp,$(1),final,$(call grade_routed,$(1))/5_route.odb $(BUILD)/$(1)/route/5_route.sdc $(call FINAL_HOOKS,$(2)) \
  $(call grade_hooks,$(1)) $(if $(filter nfp_top,$(2)),$(call grade_view_files,$(1)) \
  $(BUILD)/nfp_tile_$(call grade_of,$(1))/final/nfp_tile.gds),$(call grade_dont_use,$(1),final))
$(call stamp,$(1),views,$(BUILD)/$(1)/final/$(2).gds constraints/$(1)/flow.sdc flow/common/views.tcl tools/grade.mk,\
  $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))
endef

include tools/grade.mk
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_stamps,$(level),$(call grade_base,$(level)))))
$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(STAGE_SDC),\
  $(eval $(BUILD)/$(level)/$(stage).sdc: $(BUILD)/$(level)/$(stage).odb ;)))
# the 1.0 GHz levels' routed DEFs, which give the grade its pins
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final/$(level).def: $(BUILD)/$(level)/final/$(level).gds ;))
$(foreach level,$(GRADE_LEVELS),$(eval $(BUILD)/$(level)/final/6_final.odb \
  $(BUILD)/$(level)/final/6_final.spef: $(BUILD)/$(level)/final/$(call grade_base,$(level)).gds ;))

# make handoff writes each grade's views into a folder of its own: build/handoff for 1.0 GHz,
# build/handoff_GRADE for the others
handoff: $(addprefix handoff-,$(GRADES)) handoff-eco

# a grade top's ECO patch and the wiring it changed, beside the grade's views
.PHONY: handoff-eco
handoff-eco: $(addprefix handoff-,$(GRADES))
	$(foreach level,$(GRADE_ECO_LEVELS),\
	  cp $(GRADE_ECO_PATCH_$(level)) $(BUILD)/handoff_$(call grade_of,$(level))/$(call grade_base,$(level))_eco_patch.tcl && \
	  cp $(BUILD)/$(level)/eco/reports/eco_layers.txt \
	    $(BUILD)/handoff_$(call grade_of,$(level))/$(call grade_base,$(level))_eco_layers.txt &&) true

# stage targets of each grade level, as of the 1.0 GHz levels
$(foreach level,$(GRADE_LEVELS),$(foreach stage,synth floorplan global_place place spares cts global_route route final,\
  $(eval .PHONY: $(stage)-$(level))))
$(foreach level,$(GRADE_LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/$(call grade_base,$(level)).v))
$(foreach level,$(GRADE_LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/2_floorplan.odb))
$(foreach level,$(GRADE_LEVELS),$(eval global_place-$(level): $(BUILD)/$(level)/global_place/3_3_place_gp.odb))
$(foreach level,$(GRADE_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/3_place.odb))
$(foreach level,$(GRADE_LEVELS),$(eval def-$(level): $(BUILD)/$(level)/place/$(call grade_base,$(level)).def))
$(foreach level,$(GRADE_LEVELS),$(eval picture-$(level): runs/$(level)_placed.png))
$(foreach level,$(GRADE_LEVELS),$(eval spares-$(level): $(BUILD)/$(level)/spares/3_place.odb))
$(foreach level,$(GRADE_LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts/4_cts.odb))
$(foreach level,$(GRADE_LEVELS),$(eval global_route-$(level): $(BUILD)/$(level)/global_route/5_1_grt.odb))
$(foreach level,$(GRADE_LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route/5_route.odb))
$(foreach level,$(GRADE_LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final/$(call grade_base,$(level)).gds))
$(foreach level,$(GRADE_LEVELS),$(eval routed_picture-$(level): runs/$(level)_routed.png))
$(foreach level,$(filter nfp_tile_%,$(GRADE_LEVELS)),$(eval views-$(level): $(call grade_view_files,$(level))))

# stage targets of each level
.PHONY: $(foreach stage,synth floorplan global_place place spares def picture cts global_route route final \
  routed routed_picture,$(addprefix $(stage)-,$(LEVELS)))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval global_place-$(level): $(BUILD)/$(level)/global_place/3_3_place_gp.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/3_place.odb))
$(foreach level,$(LEVELS),$(eval def-$(level): $(BUILD)/$(level)/place/$(level).def))
$(foreach level,$(LEVELS),$(eval picture-$(level): runs/$(level)_placed.png))
$(foreach level,$(LEVELS),$(eval spares-$(level): $(BUILD)/$(level)/spares/3_place.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts/4_cts.odb))
$(foreach level,$(LEVELS),$(eval global_route-$(level): $(BUILD)/$(level)/global_route/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final/$(level).gds))
$(foreach level,$(LEVELS),$(eval routed_picture-$(level): runs/$(level)_routed.png))
$(foreach level,$(LEVELS),$(eval routed-$(level): $(FINAL_DIR_$(level))/$(level).gds))

.PHONY: views-nfp_tile pictures congestion_picture-nfp_tile
views-nfp_tile: $(TILE_VIEW_FILES)
pictures: picture-nfp_tile picture-nfp_top routed_picture-nfp_tile routed_picture-nfp_top \
  congestion_picture-nfp_tile

# the tile's routing congestion: a global route of its routed netlist and placement, as a heat map
congestion_picture-nfp_tile: runs/nfp_tile_congestion.png
runs/nfp_tile_congestion.png: $(BUILD)/nfp_tile/final/nfp_tile.gds flow/common/congestion_picture.tcl
	mkdir -p $(BUILD)/nfp_tile/congestion
	cd $(BUILD)/nfp_tile/congestion && QT_QPA_PLATFORM=offscreen DEF=$(abspath $(BUILD)/nfp_tile/final/6_final.def) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
	  LEF_FILES='$(PICTURE_LEFS)' PICTURE=$(abspath $@) \
	  $(OPENROAD) -exit -no_init $(abspath flow/common/congestion_picture.tcl) > picture.log 2>&1 \
	  || { tail picture.log; exit 1; }
	grep -A9 GRT-0096 $(BUILD)/nfp_tile/congestion/picture.log | tail -2

# CI: the tile through global placement, held to its reports, and its DEF for the early sign-off run
.PHONY: ci-place
ci-place: $(BUILD)/nfp_tile/global_place/3_3_place_gp.odb $(BUILD)/nfp_tile/global_place/nfp_tile.def
	tclsh flow/common/check_reports.tcl $(BUILD)/nfp_tile global_place

.PHONY: check-place
check-place: $(BUILD)/nfp_tile/place/3_place.odb $(BUILD)/nfp_top/place/3_place.odb
	tclsh flow/common/check_reports.tcl $(BUILD)/nfp_tile place
	tclsh flow/common/check_reports.tcl $(BUILD)/nfp_top place

# Sign-off of every level, then the project's own checks; the design is signed off only when all
# of them pass. The tile's run can go beside the top's layout under make -j, and the top's check of
# levels reads the tile's report in the folder beside its own. Each part runs even when another
# fails, and the target then fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: layout signoff signoff-nfp_tile signoff-nfp_top signoff-checks
layout: routed-nfp_tile views-nfp_tile routed-nfp_top routed_picture-nfp_tile routed_picture-nfp_top \
  congestion_picture-nfp_tile

signoff-nfp_tile: final-nfp_tile views-nfp_tile
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/nfp_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/nfp_tile.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/nfp_tile.status; tail -3 $(SIGNOFF_DIR)/nfp_tile.log

signoff-nfp_top: layout signoff-nfp_tile
	signoff run signoff/nfp_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/nfp_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/nfp_top.status; tail -3 $(SIGNOFF_DIR)/nfp_top.log

signoff-checks: layout
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory -k checks check-floorplan > $(SIGNOFF_DIR)/checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/checks.status; grep -E '^(PASS|FAIL)' $(SIGNOFF_DIR)/checks.log; true

# The speed grades' levels and checks, as the 1.0 GHz grade's
.PHONY: $(addprefix layout-,$(GRADES)) $(addprefix signoff-,$(GRADE_LEVELS)) $(addprefix signoff-checks-,$(GRADES))
define grade_signoff
layout-$(1): final-nfp_tile_$(1) views-nfp_tile_$(1) final-nfp_top_$(1) routed_picture-nfp_tile_$(1) \
  routed_picture-nfp_top_$(1)

signoff-nfp_tile_$(1): final-nfp_tile_$(1) views-nfp_tile_$(1) final-nfp_tile
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/nfp_tile_$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/nfp_tile_$(1).log 2>&1; \
	  echo $$$$? > $(SIGNOFF_DIR)/nfp_tile_$(1).status; tail -3 $(SIGNOFF_DIR)/nfp_tile_$(1).log

signoff-nfp_top_$(1): layout-$(1) signoff-nfp_tile_$(1) final-nfp_top
	signoff run signoff/nfp_top_$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/nfp_top_$(1).log 2>&1; \
	  echo $$$$? > $(SIGNOFF_DIR)/nfp_top_$(1).status; tail -3 $(SIGNOFF_DIR)/nfp_top_$(1).log

signoff-checks-$(1): layout-$(1) layout
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory -k checks-$(1) check-floorplan-$(1) check-places-$(1) > $(SIGNOFF_DIR)/checks_$(1).log 2>&1; \
	  echo $$$$? > $(SIGNOFF_DIR)/checks_$(1).status; grep -E '^(PASS|FAIL)' $(SIGNOFF_DIR)/checks_$(1).log; true
endef
$(foreach grade,$(GRADES),$(eval $(call grade_signoff,$(grade))))

# The 1.0 GHz tile is release 1.2's tile, so its GDS and views must equal those of a clean build of
# release 1.2, whose sums runs/grade_1000_reference.sha256 holds (made by reference-sums).
REFERENCE_FILES := $(BUILD)/nfp_tile/final/nfp_tile.gds $(TILE_VIEW_FILES)
.PHONY: reference-sums check-reference
reference-sums: $(REFERENCE_FILES)
	@sha256sum $(REFERENCE_FILES)

check-reference: $(REFERENCE_FILES)
	@mkdir -p $(SIGNOFF_DIR)
	sha256sum -c runs/grade_1000_reference.sha256 > $(SIGNOFF_DIR)/reference.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/reference.status; cat $(SIGNOFF_DIR)/reference.log

# Testbench checks on the RTL: reset faults planted in copies of rtl/ must each fail a run at both
# periods from zeros and from all ones, and a sweep of the cases run from all ones must find no
# domain's checks armed before that domain's first reset.
.PHONY: bench-faults bench-arm-sweep
bench-faults:
	BUILD=$(BUILD)/bench_faults JOBS=4 tb/plant_faults.sh

bench-arm-sweep:
	BUILD=$(BUILD)/bench_arm_sweep JOBS=4 tb/arm_sweep.sh

# IR maps of each level and supply from its latest sign-off run's static drop, red at the level's share
ir_share_nfp_tile := 0.5
ir_share_nfp_top := 1.5
$(foreach level,$(GRADE_LEVELS),$(eval ir_share_$(level) := $(ir_share_$(call grade_base,$(level)))))
.PHONY: ir_pictures
ir_pictures: $(foreach level,$(LEVELS) $(GRADE_LEVELS),runs/$(level)_ir_vdd.png runs/$(level)_ir_vss.png)
runs/%_ir_vdd.png: $(SIGNOFF_DIR)/%/ir/VDD.voltage.csv flow/common/ir_map.py
	$(PYTHON) flow/common/ir_map.py $< 0.7 0.7 $(ir_share_$*) $@
runs/%_ir_vss.png: $(SIGNOFF_DIR)/%/ir/VSS.voltage.csv flow/common/ir_map.py
	$(PYTHON) flow/common/ir_map.py $< 0 0.7 $(ir_share_$*) $@

# A level counts only with the command's SIGNOFF PASS; OPEN and PARTIAL fail here as FAIL does.
signoff: signoff-nfp_tile signoff-nfp_top signoff-checks check-reference $(addprefix signoff-,$(GRADE_LEVELS)) \
  $(addprefix signoff-checks-,$(GRADES))
	@status=0; \
	for part in nfp_tile nfp_top $(GRADE_LEVELS); do \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$part.log 2>/dev/null | tail -1); \
	  result=$$(cat $(SIGNOFF_DIR)/$$part.status 2>/dev/null || echo missing); \
	  case "$$result $$verdict" in \
	    "0 SIGNOFF PASS "*) echo "PASS $$part: $$verdict";; \
	    *) echo "FAIL $$part (exit $$result): $${verdict:-no verdict in $(SIGNOFF_DIR)/$$part.log}"; status=1;; \
	  esac; \
	done; \
	for part in checks $(addprefix checks_,$(GRADES)) reference; do \
	  result=$$(cat $(SIGNOFF_DIR)/$$part.status 2>/dev/null || echo missing); \
	  if [ "$$result" = 0 ]; then echo "PASS $$part"; else echo "FAIL $$part ($$result)"; status=1; fi; \
	done; \
	exit $$status

# Floorplan, scan and bit-slice targets of each routed level
FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_CHAINS := $(shell python3 -c "import re; text = open('rtl/nfp_pkg.sv').read(); \
  print(sum(int(n) for n in re.findall(r'SCAN_TOP_(?:CORE|REG)_CHAINS = (\d+);', text)))")
TILE_CHAINS_AT_TOP := $(shell python3 -c "import re; text = open('rtl/nfp_pkg.sv').read(); \
  print(int(re.search(r'SCAN_TILE_CHAINS = (\d+);', text)[1]) * int(re.search(r'TILES = (\d+);', text)[1]))")

.PHONY: check-floorplan
check-floorplan: $(FINAL_DIR_nfp_tile)/nfp_tile.gds $(FINAL_DIR_nfp_top)/nfp_top.gds
	@mkdir -p $(BUILD)/checks/floorplan
	status=0; \
	LEVEL=nfp_tile DEF=$(FINAL_DIR_nfp_tile)/nfp_tile.def LEF_FILES='$(FLOORPLAN_LEFS)' CONFIG=flow/nfp_tile/config.mk \
	  SCAN_CHAINS=$(TILE_CHAINS) SITES=$(FINAL_DIR_nfp_tile)/bit_slices.txt \
	  openroad -exit -no_init checks/floorplan.tcl > $(BUILD)/checks/floorplan/nfp_tile.log 2>&1 || status=1; \
	LEVEL=nfp_top DEF=$(FINAL_DIR_nfp_top)/nfp_top.def CONFIG=flow/nfp_top/config.mk \
	  SCAN_CHAINS=$(TOP_CHAINS) SCAN_FIRST=$(TILE_CHAINS_AT_TOP) \
	  LEF_FILES='$(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/nfp_tile.lef' \
	  openroad -exit -no_init checks/floorplan.tcl > $(BUILD)/checks/floorplan/nfp_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|INFO)' $(BUILD)/checks/floorplan/nfp_tile.log $(BUILD)/checks/floorplan/nfp_top.log; \
	exit $$status

# Floorplan, scan and bit-slice targets of each speed grade, outputs in build/checks_GRADE/floorplan.
# A grade's configuration includes the 1.0 GHz level's, but the check reads MAX_ROUTING_LAYER only
# from the lines of its CONFIG file, so make reads the configuration and the check gets the setting
# as make sees it.
define grade_check_floorplan
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/nfp_tile_$(1)/final/nfp_tile.gds $(BUILD)/nfp_top_$(1)/final/nfp_top.gds
	@mkdir -p $(BUILD)/checks_$(1)/floorplan
	status=0; \
	for level in nfp_tile_$(1) nfp_top_$(1); do \
	  layer=$$$$(MAKEFLAGS= make --no-print-directory -s -f flow/$$$$level/config.mk \
	    --eval 'routing_layer: ; @echo $$$$(MAX_ROUTING_LAYER)' routing_layer) || status=1; \
	  { echo "# MAX_ROUTING_LAYER of flow/$$$$level/config.mk as make reads it"; \
	    echo "export MAX_ROUTING_LAYER = $$$$layer"; } > $(BUILD)/checks_$(1)/floorplan/$$$$level.config.mk; \
	done; \
	LEVEL=nfp_tile DEF=$(BUILD)/nfp_tile_$(1)/final/nfp_tile.def LEF_FILES='$(FLOORPLAN_LEFS)' \
	  CONFIG=$(BUILD)/checks_$(1)/floorplan/nfp_tile_$(1).config.mk \
	  SCAN_CHAINS=$$(TILE_CHAINS) SITES=$(BUILD)/nfp_tile_$(1)/final/bit_slices.txt \
	  openroad -exit -no_init checks/floorplan.tcl > $(BUILD)/checks_$(1)/floorplan/nfp_tile.log 2>&1 || status=1; \
	LEVEL=nfp_top DEF=$(BUILD)/nfp_top_$(1)/final/nfp_top.def CONFIG=$(BUILD)/checks_$(1)/floorplan/nfp_top_$(1).config.mk \
	  SCAN_CHAINS=$(TOP_CHAINS) SCAN_FIRST=$(TILE_CHAINS_AT_TOP) \
	  LEF_FILES='$(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(call grade_views,nfp_tile_$(1))/nfp_tile.lef' \
	  openroad -exit -no_init checks/floorplan.tcl > $(BUILD)/checks_$(1)/floorplan/nfp_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|INFO)' $(BUILD)/checks_$(1)/floorplan/nfp_tile.log $(BUILD)/checks_$(1)/floorplan/nfp_top.log; \
	exit $$$$status

# the grade's tiles and SRAMs where the 1.0 GHz top has them, and its tile's abstract as the 1.0 GHz tile's
.PHONY: check-places-$(1)
check-places-$(1):
	python3 checks/places.py $(BUILD)/nfp_top/final/nfp_top.def $(BUILD)/nfp_top_$(1)/final/nfp_top.def \
	  $(TILE_VIEWS)/nfp_tile.lef $(call grade_views,nfp_tile_$(1))/nfp_tile.lef
endef
$(foreach grade,$(GRADES),$(eval $(call grade_check_floorplan,$(grade))))

.PHONY: clean-layout
clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# continuous integration
include ci.mk

# own checks beside sign-off: check-slvt, check-scan, check-xprop, check-power, check-flat, check-skew,
# and checks-GRADE for each speed grade
include tools/checks.mk

# mutant survivors proved equal at module scope: check-mutant-proofs
include tools/mutant_proofs.mk
