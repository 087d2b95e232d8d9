# Own checks beside sign-off; scripts and harnesses in checks/, outputs in build/checks/

POPPY := poppy
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TT_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CHECK_FF_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Views of each level: the final netlist and its extracted parasitics once the level is routed,
# else a netlist of the placed database with parasitics estimated from the placement. The checks
# take what the flow has left and never start it: a hash of the source stands in for its date.
final_ready = $(and $(wildcard $(FINAL_DIR_$(1))/$(1).v),$(wildcard $(FINAL_DIR_$(1))/$(1).spef))
views_source = $(if $(call final_ready,$(1)),$(FINAL_DIR_$(1))/$(1).v $(FINAL_DIR_$(1))/$(1).spef,\
  $(BUILD)/$(1)/place/3_place.odb)
VIEWS = $(CHECKS)/views/$(1)/$(1).v

define check_views
$(CHECKS)/views/$(1)/source.sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call views_source,$(1)) > $$@.new || { echo "FAIL no views of $(1) to check"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(CHECKS)/views/$(1)/$(1).v: $(CHECKS)/views/$(1)/source.sha checks/export_views.tcl
	rm -f $$(@D)/*.v $$(@D)/*.spef $$(@D)/stage $$(@D)/clock_tree $$(@D)/source
ifneq ($(call final_ready,$(1)),)
	grep -v -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\( *\);' $(FINAL_DIR_$(1))/$(1).v > $$@.new
	cp $(FINAL_DIR_$(1))/$(1).spef $$(@D)/$(1).spef
	echo routed > $$(@D)/stage
	echo 1 > $$(@D)/clock_tree
	echo "routed netlist and extracted parasitics of $(FINAL_DIR_$(1))" > $$(@D)/source
else
	DATABASE=$(abspath $(BUILD)/$(1)/place/3_place.odb) NETLIST=$$(abspath $$@.new) SPEF=$$(abspath $$(@D)/$(1).spef) \
	  LIB_FILES='$(CHECK_TT_LIBS) $(if $(filter nfp_top,$(1)),$(SRAM_LIB) $(call tile_lib,typical))' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_init checks/export_views.tcl > $$(@D)/export.log 2>&1 \
	  || { tail $$(@D)/export.log; exit 1; }
	echo placed > $$(@D)/stage
	echo 0 > $$(@D)/clock_tree
	echo "placed netlist of $(BUILD)/$(1)/place/3_place.odb, parasitics estimated from placement, no clock tree" \
	  > $$(@D)/source
endif
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call check_views,$(level))))

# the tile's timing view at a corner, for the top alone
tile_lib = $(firstword $(wildcard $(TILE_VIEWS)/nfp_tile_$(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt)).lib) \
  $(wildcard $(TILE_VIEWS)/nfp_tile.lib))

# functional cell models from the kit's Liberty; the clock gate has its own model
$(CHECKS)/models/cells.v: $(CHECK_TT_LIBS)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	  -p '$(foreach lib,$(CHECK_TT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	mv $@.new $@

CELL_MODELS := $(CHECKS)/models/cells.v tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv

# SLVT share
.PHONY: check-slvt
check-slvt: $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top)
	python3 checks/slvt.py $(foreach level,$(LEVELS),$(level):synthesized:$(BUILD)/$(level)/synth/$(level).v \
	  $(if $(call final_ready,$(level)),$(level):routed:$(FINAL_DIR_$(level))/$(level).v,\
	  $(level):placed:$(call VIEWS,$(level))))

# scan shift through every chain, the top with each tile as its netlist
chain_file = $(firstword $(wildcard $(FINAL_DIR_$(1))/scan_chains.txt) $(BUILD)/$(1)/place/scan_chains.txt)
SCAN_TILE_CHAINS_FILE := $(call chain_file,nfp_tile)
SCAN_TOP_CHAINS_FILE := $(call chain_file,nfp_top)

.PHONY: check-scan
check-scan: $(CELL_MODELS) $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top)
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	python3 checks/scan.py lengths nfp_tile $(SCAN_TILE_CHAINS_FILE) - $(CHECKS)/scan/nfp_tile.hex
	python3 checks/scan.py lengths nfp_top $(SCAN_TILE_CHAINS_FILE) $(SCAN_TOP_CHAINS_FILE) $(CHECKS)/scan/nfp_top.hex
	status=0; \
	timeout 1200 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	  rtl/nfp_pkg.sv $(CELL_MODELS) $(call VIEWS,nfp_tile) checks/scan_shift_tb.sv \
	  +lengths=$(CHECKS)/scan/nfp_tile.hex > $(CHECKS)/scan/nfp_tile.log 2>&1; \
	python3 checks/scan.py report nfp_tile $(SCAN_TILE_CHAINS_FILE) - $(CHECKS)/scan/nfp_tile.log || status=1; \
	timeout 1200 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	  +define+SCAN_TOP rtl/nfp_pkg.sv $(CELL_MODELS) $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top) \
	  checks/scan_shift_tb.sv +lengths=$(CHECKS)/scan/nfp_top.hex > $(CHECKS)/scan/nfp_top.log 2>&1; \
	python3 checks/scan.py report nfp_top $(SCAN_TILE_CHAINS_FILE) $(SCAN_TOP_CHAINS_FILE) $(CHECKS)/scan/nfp_top.log \
	  || status=1; \
	exit $$status

# four-state reset of the RTL from all X, top and tile alone
XPROP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: check-xprop
check-xprop:
	rm -rf $(CHECKS)/xprop && mkdir -p $(CHECKS)/xprop
	status=0; \
	for level in nfp_top nfp_tile; do \
	  timeout 600 $(POPPY) sim --threads $(CHECK_THREADS) --top xprop_$${level#nfp_}_tb $(XPROP_FILES) \
	    checks/xprop_$${level#nfp_}_tb.sv > $(CHECKS)/xprop/$$level.log 2>&1; \
	  python3 checks/xprop.py $$level $(CHECKS)/xprop/$$level.log $$? || status=1; \
	done; \
	exit $$status

# Idle power: the workload run on the gate-level top with each tile as its netlist, once whole for
# its windows and once for each window's activity, then one timing session that reads both.
POWER_FILES = rtl/nfp_pkg.sv $(CELL_MODELS) $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top) \
  tb/nfp_tb_pkg.sv tb/nfp_tb.sv checks/power_tb.sv
power_sim = timeout 3600 $(POPPY) sim --threads $(1) --top power_tb $(POWER_FILES) +test=workload +period_ns=1.0
POWER_DIR := $(CHECKS)/power

.PHONY: check-power
check-power: $(CELL_MODELS) $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call power_sim,$(CHECK_THREADS)) > $(POWER_DIR)/run.log 2>&1 || { tail $(POWER_DIR)/run.log; exit 1; }
	windows=$$(python3 checks/power_windows.py $(POWER_DIR)/run.log) && eval "$$windows" && \
	{ $(call power_sim,2) +vcd=$(POWER_DIR)/busy.vcd +from_ns=$$busy_from +to_ns=$$busy_to \
	    > $(POWER_DIR)/busy.log 2>&1 & \
	  $(call power_sim,2) +vcd=$(POWER_DIR)/idle.vcd +from_ns=$$idle_from +to_ns=$$idle_to \
	    > $(POWER_DIR)/idle.log 2>&1 & \
	  wait; } && \
	python3 checks/power_windows.py $(POWER_DIR)/run.log $(POWER_DIR)/busy.log $(POWER_DIR)/idle.log && \
	LIB_FILES='$(CHECK_TT_LIBS) $(SRAM_LIB)' \
	  TILE_NETLIST=$(call VIEWS,nfp_tile) TILE_SPEF=$(CHECKS)/views/nfp_tile/nfp_tile.spef \
	  TOP_NETLIST=$(call VIEWS,nfp_top) TOP_SPEF=$(CHECKS)/views/nfp_top/nfp_top.spef \
	  SDC=constraints/nfp_top/func.sdc CLOCK_TREE=$$(cat $(CHECKS)/views/nfp_top/clock_tree) \
	  VIEWS="$$(cat $(CHECKS)/views/nfp_top/source); $$(cat $(CHECKS)/views/nfp_tile/source)" \
	  BUSY_VCD=$(POWER_DIR)/busy.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd SCOPE=power_tb/bench/dut \
	  THREADS=$(CHECK_THREADS) $(LAYPNR) -exit -no_init checks/power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|FIGURE)' $(POWER_DIR)/power.log; rm -f $(POWER_DIR)/*.vcd; exit $$status

# flat timing of the top with the tiles as their netlists, each mode and corner in its own session
FLAT_DIR := $(CHECKS)/flat
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(CHECK_FF_LIBS),$(CHECK_TT_LIBS))) $(SRAM_LIB)

.PHONY: check-flat
check-flat: $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top)
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  { MODE=$(mode) CORNER=$(corner) LIB_FILES='$(call flat_libs,$(corner))' \
	    TILE_NETLIST=$(call VIEWS,nfp_tile) TILE_SPEF=$(CHECKS)/views/nfp_tile/nfp_tile.spef \
	    TOP_NETLIST=$(call VIEWS,nfp_top) TOP_SPEF=$(CHECKS)/views/nfp_top/nfp_top.spef \
	    SDC=constraints/nfp_top/$(mode).sdc CLOCK_TREE=$$(cat $(CHECKS)/views/nfp_top/clock_tree) \
	    VIEWS="$$(cat $(CHECKS)/views/nfp_top/source); $$(cat $(CHECKS)/views/nfp_tile/source)" \
	    TILE_SDC=$(BUILD)/nfp_tile/final/6_final.sdc \
	    REPORT_DIR=$(FLAT_DIR) THREADS=1 timeout 1800 $(LAYPNR) -exit -no_init checks/flat_timing.tcl \
	    > $(FLAT_DIR)/$(mode)_$(corner).log 2>&1; echo $$? > $(FLAT_DIR)/$(mode)_$(corner).status; } &)) \
	wait
	status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  grep -E '^(PASS|FAIL|INFO)' $(FLAT_DIR)/$$run.log; \
	  test "$$(cat $(FLAT_DIR)/$$run.status)" = 0 || status=1; \
	done; \
	python3 checks/hold_buffers.py $(call VIEWS,nfp_tile) || status=1; \
	exit $$status

# clock skew of each level at the slow, typical and fast corners
SKEW_DIR := $(CHECKS)/skew

.PHONY: check-skew
check-skew: $(call VIEWS,nfp_tile) $(call VIEWS,nfp_top)
	rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	$(foreach level,$(LEVELS),$(foreach corner,slow typical fast,\
	  { LEVEL=$(level) CORNER=$(corner) \
	    LIB_FILES='$(call flat_libs,$(corner)) $(if $(filter nfp_top,$(level)),$(call tile_lib,$(corner)))' \
	    NETLIST=$(call VIEWS,$(level)) SPEF=$(CHECKS)/views/$(level)/$(level).spef SDC=constraints/$(level)/func.sdc \
	    CLOCK_TREE=$$(cat $(CHECKS)/views/$(level)/clock_tree) VIEWS="$$(cat $(CHECKS)/views/$(level)/source)" \
	    THREADS=1 timeout 900 $(LAYPNR) -exit -no_init checks/clock_skew.tcl \
	    > $(SKEW_DIR)/$(level)_$(corner).log 2>&1; echo $$? > $(SKEW_DIR)/$(level)_$(corner).status; } &)) \
	wait
	status=0; \
	for run in $(foreach level,$(LEVELS),$(foreach corner,slow typical fast,$(level)_$(corner))); do \
	  grep -E '^(PASS|FAIL|INFO)' $(SKEW_DIR)/$$run.log; \
	  test "$$(cat $(SKEW_DIR)/$$run.status)" = 0 || status=1; \
	done; \
	exit $$status

.PHONY: checks
checks: check-slvt check-scan check-xprop check-power check-flat check-skew

# The bench's twelve runs in the four-state event-driven simulator as well. Its reading of the RTL
# showed a gated-clock fault that the two-state build of the bench passed (run r06).
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ':') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: check-bench4
check-bench4:
	@mkdir -p $(CHECKS)/bench4
	@python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(CHECKS)/bench4/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ':' ' ' | sed 's/+verilator[^ ]*//g'); \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	  timeout 600 $(POPPY) sim -f $(CHECKS)/bench4/files.f --top nfp_tb $$args +period_ns=1 \
	    > $(CHECKS)/bench4/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(CHECKS)/bench4/$$name.log)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|BENCH ERROR" $(CHECKS)/bench4/$$name.log; then \
	    echo "PASS $$args"; else echo "FAIL $$args"; failed=1; fi; \
	done; test $$failed -eq 0

# Placed setup timing by path class at the slow corner, each level of both grades on its placed
# database with the flow's constraints of that stage (ideal clocks): a table of figures, no limit
CLASSES_DIR := $(CHECKS)/classes
CLASS_LEVELS := $(LEVELS) $(GRADE_LEVELS)
level_tile_views = $(if $(filter nfp_top,$(1)),$(TILE_VIEWS),$(call grade_views,$(1)))
class_libs = $(SLOW_LIBS) $(if $(filter nfp_top%,$(1)),$(SRAM_LIB) $(call level_tile_views,$(1))/nfp_tile_ss.lib)

define timing_classes_rule
.PHONY: timing-classes-$(1)
timing-classes-$(1):
	@mkdir -p $(CLASSES_DIR)
	@rm -f $(CLASSES_DIR)/$(1).txt $(CLASSES_DIR)/$(1).log
	@test -f $(BUILD)/$(1)/place/3_place.odb -a -f $(BUILD)/$(1)/place/3_place.sdc \
	  || { echo "FAIL timing classes $(1): no placed database and constraints in $(BUILD)/$(1)/place"; exit 1; }
	LEVEL=$(1) CORNER=slow LIB_FILES='$(call class_libs,$(1))' \
	  DATABASE=$(BUILD)/$(1)/place/3_place.odb SDC=$(BUILD)/$(1)/place/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) TABLE=$(CLASSES_DIR)/$(1).txt THREADS=$(CHECK_THREADS) \
	  timeout 900 $(LAYPNR) -exit -no_init checks/timing_classes.tcl > $(CLASSES_DIR)/$(1).log 2>&1; \
	status=$$$$?; grep -vE '^(read |\[|generated-by)' $(CLASSES_DIR)/$(1).log; exit $$$$status
endef
$(foreach level,$(CLASS_LEVELS),$(eval $(call timing_classes_rule,$(level))))

.PHONY: timing-classes
timing-classes: $(addprefix timing-classes-,$(CLASS_LEVELS))

# Clock arrival behind the drain's clock gate against the mean register arrival, on the routed
# top of each grade with its SPEF, at SS and FF, each with and without the constraints' derates
DRAIN_DIR := $(CHECKS)/drain
DRAIN_GATE := u_drain.u_drain_gate.u_icg
routed_dir = $(or $(FINAL_DIR_$(1)),$(BUILD)/$(1)/final)
drain_libs = $(call flat_libs,$(1)) $(call level_tile_views,$(2))/nfp_tile_$(if $(filter slow,$(1)),ss,ff).lib

define drain_branch_rule
.PHONY: drain-branch-$(1)
drain-branch-$(1):
	@rm -rf $(DRAIN_DIR)/$(1) && mkdir -p $(DRAIN_DIR)/$(1)
	@test -f $(call routed_dir,$(1))/6_final.odb -a -f $(call routed_dir,$(1))/nfp_top.spef \
	  || { echo "FAIL drain branch $(1): no routed database and SPEF in $(call routed_dir,$(1))"; exit 1; }
	$(foreach corner,slow fast,$(foreach derates,on off,\
	  { LEVEL=$(1) CORNER=$(corner) DERATES=$(derates) LIB_FILES='$(call drain_libs,$(corner),$(1))' \
	    DATABASE=$(call routed_dir,$(1))/6_final.odb SPEF=$(call routed_dir,$(1))/nfp_top.spef \
	    SDC=constraints/$(1)/func.sdc GATE=$(DRAIN_GATE) UNIT=u_drain PORT=m_axis_tready THREADS=1 \
	    timeout 900 $(LAYPNR) -exit -no_init checks/drain_branch.tcl \
	    > $(DRAIN_DIR)/$(1)/$(corner)_$(derates).log 2>&1; \
	    echo $$$$? > $(DRAIN_DIR)/$(1)/$(corner)_$(derates).status; } &)) \
	wait
	@status=0; \
	for run in slow_on slow_off fast_on fast_off; do \
	  grep -E '^(PASS|FAIL|INFO|FIGURE)' $(DRAIN_DIR)/$(1)/$$$$run.log; \
	  test "$$$$(cat $(DRAIN_DIR)/$(1)/$$$$run.status)" = 0 || status=1; \
	done; \
	exit $$$$status
endef
$(foreach level,nfp_top $(filter nfp_top_%,$(GRADE_LEVELS)),$(eval $(call drain_branch_rule,$(level))))

.PHONY: drain-branch
drain-branch: drain-branch-nfp_top $(addprefix drain-branch-,$(filter nfp_top_%,$(GRADE_LEVELS)))

# Hold cells on m_axis_tready's paths into the drain of each grade's routed top, at SS and FF, with
# the worst hold path's share of them and the port's setup (checks/tready_padding.tcl)
TREADY_DIR := $(CHECKS)/tready
define tready_padding_rule
.PHONY: tready-padding-$(1)
tready-padding-$(1):
	@rm -rf $(TREADY_DIR)/$(1) && mkdir -p $(TREADY_DIR)/$(1)
	@test -f $(call routed_dir,$(1))/6_final.odb -a -f $(call routed_dir,$(1))/nfp_top.spef \
	  || { echo "FAIL tready padding $(1): no routed database and SPEF in $(call routed_dir,$(1))"; exit 1; }
	status=0; \
	$(foreach corner,slow fast,\
	  LEVEL=$(1) CORNER=$(corner) LIB_FILES='$(call drain_libs,$(corner),$(1))' \
	    DATABASE=$(call routed_dir,$(1))/6_final.odb SPEF=$(call routed_dir,$(1))/nfp_top.spef \
	    SDC=constraints/$(1)/func.sdc PORT=m_axis_tready THREADS=$(CHECK_THREADS) \
	    timeout 900 $(LAYPNR) -exit -no_init checks/tready_padding.tcl > $(TREADY_DIR)/$(1)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(INFO|FAIL)' $(TREADY_DIR)/$(1)/$(corner).log || status=1;) \
	exit $$$$status
endef
$(foreach level,$(filter nfp_top_%,$(GRADE_LEVELS)),$(eval $(call tready_padding_rule,$(level))))

# Setup at SS and hold at FF from scan_en in each top's shift mode, on its routed database with the
# parasitics that sign-off extracted (checks/scan_enable.tcl), so make signoff comes first
SCAN_ENABLE_DIR := $(CHECKS)/scan_enable
SCAN_ENABLE_SDC ?= shift.sdc
define scan_enable_rule
.PHONY: scan-enable-$(1)
scan-enable-$(1):
	@rm -rf $(SCAN_ENABLE_DIR)/$(1) && mkdir -p $(SCAN_ENABLE_DIR)/$(1)
	status=0; \
	$(foreach check,setup hold,\
	  LEVEL=$(1) CHECK=$(check) CORNER=$(if $(filter setup,$(check)),SS,FF) \
	    LIB_FILES='$(call drain_libs,$(if $(filter setup,$(check)),slow,fast),$(1))' \
	    DATABASE=$(call routed_dir,$(1))/6_final.odb \
	    SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(if $(filter setup,$(check)),SS,FF).spef \
	    SDC=constraints/$(1)/$(SCAN_ENABLE_SDC) THREADS=$(CHECK_THREADS) \
	    timeout 900 $(LAYPNR) -exit -no_init checks/scan_enable.tcl > $(SCAN_ENABLE_DIR)/$(1)/$(check).log 2>&1 || status=1; \
	  grep -E '^(INFO|FIGURE|FAIL)' $(SCAN_ENABLE_DIR)/$(1)/$(check).log || status=1;) \
	exit $$$$status
endef
$(foreach level,nfp_top $(filter nfp_top_%,$(GRADE_LEVELS)),$(eval $(call scan_enable_rule,$(level))))

.PHONY: scan-enable
scan-enable: scan-enable-nfp_top $(addprefix scan-enable-,$(filter nfp_top_%,$(GRADE_LEVELS)))

# Own checks of each speed grade (Makefile, Speed grades) on the grade's routed levels, LEVEL_GRADE,
# with outputs in build/checks_GRADE. They follow the rules above. The four-state check reads only the RTL, which every grade shares, so check-xprop serves
# them all. The workload is given each grade's clock period.
CHECK_PERIOD_NS_1100 := 0.909

# $(1): grade, $(2): design
grade_checks_dir = $(BUILD)/checks_$(1)
grade_final = $(BUILD)/$(2)_$(1)/final
GRADE_VIEWS = $(BUILD)/checks_$(1)/views/$(2)/$(2).v
grade_cell_models = $(call grade_checks_dir,$(1))/models/cells.v tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
grade_tile_lib = $(call grade_views,nfp_tile_$(1))/nfp_tile_$(if $(filter slow,$(2)),ss,$(if $(filter fast,$(2)),ff,tt)).lib

# a grade's routed netlist and parasitics of one design, as the views above
define grade_check_views
$(call grade_checks_dir,$(1))/views/$(2)/source.sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call grade_final,$(1),$(2))/$(2).v $(call grade_final,$(1),$(2))/$(2).spef > $$@.new \
	  || { echo "FAIL no routed views of $(2)_$(1) to check"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call GRADE_VIEWS,$(1),$(2)): $(call grade_checks_dir,$(1))/views/$(2)/source.sha
	rm -f $$(@D)/*.v $$(@D)/*.spef $$(@D)/stage $$(@D)/clock_tree $$(@D)/source
	grep -v -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\( *\);' $(call grade_final,$(1),$(2))/$(2).v > $$@.new
	cp $(call grade_final,$(1),$(2))/$(2).spef $$(@D)/$(2).spef
	echo routed > $$(@D)/stage
	echo 1 > $$(@D)/clock_tree
	echo "routed netlist and extracted parasitics of $(call grade_final,$(1),$(2))" > $$(@D)/source
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach design,nfp_tile nfp_top,$(eval $(call grade_check_views,$(grade),$(design)))))

# sign-off's name of a corner
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(1): grade
define grade_check_rules
.PHONY: checks-$(1) check-slvt-$(1) check-scan-$(1) check-power-$(1) check-flat-$(1) check-skew-$(1) check-flat-planted-$(1)
checks-$(1): check-slvt-$(1) check-scan-$(1) check-power-$(1) check-flat-$(1) check-skew-$(1)

# cell models as above, in the grade's own folder
$(call grade_checks_dir,$(1))/models/cells.v: $(CHECK_TT_LIBS)
	mkdir -p $$(@D)
	TMPDIR=/tmp yosys -q -l $$(@D)/yosys.log \
	  -p '$(foreach lib,$(CHECK_TT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $$@.new'
	mv $$@.new $$@

# SLVT share
check-slvt-$(1): $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	python3 checks/slvt.py $(foreach design,nfp_tile nfp_top,$(design)_$(1):synthesized:$(BUILD)/$(design)_$(1)/synth/$(design).v \
	  $(design)_$(1):routed:$(call grade_final,$(1),$(design))/$(design).v)

# scan shift through every chain, the top with each tile as its netlist
check-scan-$(1): $(call grade_cell_models,$(1)) $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	rm -rf $(call grade_checks_dir,$(1))/scan && mkdir -p $(call grade_checks_dir,$(1))/scan
	python3 checks/scan.py lengths nfp_tile $(call grade_final,$(1),nfp_tile)/scan_chains.txt - \
	  $(call grade_checks_dir,$(1))/scan/nfp_tile.hex
	python3 checks/scan.py lengths nfp_top $(call grade_final,$(1),nfp_tile)/scan_chains.txt \
	  $(call grade_final,$(1),nfp_top)/scan_chains.txt $(call grade_checks_dir,$(1))/scan/nfp_top.hex
	status=0; \
	timeout 1200 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	  rtl/nfp_pkg.sv $(call grade_cell_models,$(1)) $(call GRADE_VIEWS,$(1),nfp_tile) checks/scan_shift_tb.sv \
	  +lengths=$(call grade_checks_dir,$(1))/scan/nfp_tile.hex > $(call grade_checks_dir,$(1))/scan/nfp_tile.log 2>&1; \
	python3 checks/scan.py report nfp_tile $(call grade_final,$(1),nfp_tile)/scan_chains.txt - \
	  $(call grade_checks_dir,$(1))/scan/nfp_tile.log || status=1; \
	timeout 1200 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	  +define+SCAN_TOP rtl/nfp_pkg.sv $(call grade_cell_models,$(1)) $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top) \
	  checks/scan_shift_tb.sv +lengths=$(call grade_checks_dir,$(1))/scan/nfp_top.hex \
	  > $(call grade_checks_dir,$(1))/scan/nfp_top.log 2>&1; \
	python3 checks/scan.py report nfp_top $(call grade_final,$(1),nfp_tile)/scan_chains.txt \
	  $(call grade_final,$(1),nfp_top)/scan_chains.txt $(call grade_checks_dir,$(1))/scan/nfp_top.log || status=1; \
	exit $$$$status

# idle power: the workload at the grade's clock period, as check-power
grade_power_sim_$(1) = timeout 3600 $(POPPY) sim --threads $$(1) --top power_tb rtl/nfp_pkg.sv $(call grade_cell_models,$(1)) \
  $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top) tb/nfp_tb_pkg.sv tb/nfp_tb.sv checks/power_tb.sv \
  +test=workload +period_ns=$(CHECK_PERIOD_NS_$(1))

check-power-$(1): $(call grade_cell_models,$(1)) $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	@test -n "$(CHECK_PERIOD_NS_$(1))" || { echo "FAIL idle power: no CHECK_PERIOD_NS_$(1) for grade $(1)"; exit 1; }
	rm -rf $(call grade_checks_dir,$(1))/power && mkdir -p $(call grade_checks_dir,$(1))/power
	$$(call grade_power_sim_$(1),$(CHECK_THREADS)) > $(call grade_checks_dir,$(1))/power/run.log 2>&1 \
	  || { tail $(call grade_checks_dir,$(1))/power/run.log; exit 1; }
	windows=$$$$(python3 checks/power_windows.py $(call grade_checks_dir,$(1))/power/run.log) && eval "$$$$windows" && \
	{ $$(call grade_power_sim_$(1),2) +vcd=$(call grade_checks_dir,$(1))/power/busy.vcd \
	    +from_ns=$$$$busy_from +to_ns=$$$$busy_to > $(call grade_checks_dir,$(1))/power/busy.log 2>&1 & \
	  $$(call grade_power_sim_$(1),2) +vcd=$(call grade_checks_dir,$(1))/power/idle.vcd \
	    +from_ns=$$$$idle_from +to_ns=$$$$idle_to > $(call grade_checks_dir,$(1))/power/idle.log 2>&1 & \
	  wait; } && \
	python3 checks/power_windows.py $(call grade_checks_dir,$(1))/power/run.log \
	  $(call grade_checks_dir,$(1))/power/busy.log $(call grade_checks_dir,$(1))/power/idle.log && \
	LIB_FILES='$(CHECK_TT_LIBS) $(SRAM_LIB)' \
	  TILE_NETLIST=$(call GRADE_VIEWS,$(1),nfp_tile) TILE_SPEF=$(call grade_checks_dir,$(1))/views/nfp_tile/nfp_tile.spef \
	  TOP_NETLIST=$(call GRADE_VIEWS,$(1),nfp_top) TOP_SPEF=$(call grade_checks_dir,$(1))/views/nfp_top/nfp_top.spef \
	  SDC=constraints/nfp_top_$(1)/func.sdc CLOCK_TREE=$$$$(cat $(call grade_checks_dir,$(1))/views/nfp_top/clock_tree) \
	  VIEWS="$$$$(cat $(call grade_checks_dir,$(1))/views/nfp_top/source); $$$$(cat $(call grade_checks_dir,$(1))/views/nfp_tile/source)" \
	  BUSY_VCD=$(call grade_checks_dir,$(1))/power/busy.vcd IDLE_VCD=$(call grade_checks_dir,$(1))/power/idle.vcd \
	  SCOPE=power_tb/bench/dut THREADS=$(CHECK_THREADS) $(LAYPNR) -exit -no_init checks/power.tcl \
	  > $(call grade_checks_dir,$(1))/power/power.log 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL|INFO|FIGURE)' $(call grade_checks_dir,$(1))/power/power.log; \
	rm -f $(call grade_checks_dir,$(1))/power/*.vcd; exit $$$$status

# flat timing of the top with the tiles as their netlists, each mode and corner in its own session,
# SS, TT and FF, each against the tile's constraints of that corner as its flow wrote them, and each
# input group's delivered minimum held to that corner's budget (BUDGET_VERDICT)
check-flat-$(1): $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	rm -rf $(call grade_checks_dir,$(1))/flat && mkdir -p $(call grade_checks_dir,$(1))/flat
	$(foreach mode,func shift,$(foreach corner,slow typical fast,\
	  { MODE=$(mode) CORNER=$(corner) LIB_FILES='$(call flat_libs,$(corner))' \
	    TILE_NETLIST=$(call GRADE_VIEWS,$(1),nfp_tile) TILE_SPEF=$(call grade_checks_dir,$(1))/views/nfp_tile/nfp_tile.spef \
	    TOP_NETLIST=$(call GRADE_VIEWS,$(1),nfp_top) TOP_SPEF=$(call grade_checks_dir,$(1))/views/nfp_top/nfp_top.spef \
	    SDC=constraints/nfp_top_$(1)/$(mode).sdc CLOCK_TREE=$$$$(cat $(call grade_checks_dir,$(1))/views/nfp_top/clock_tree) \
	    VIEWS="$$$$(cat $(call grade_checks_dir,$(1))/views/nfp_top/source); $$$$(cat $(call grade_checks_dir,$(1))/views/nfp_tile/source)" \
	    TILE_SDC=$(call grade_final,$(1),nfp_tile)/6_final_$(call signoff_corner,$(corner)).sdc BUDGET_VERDICT=1 \
	    REPORT_DIR=$(call grade_checks_dir,$(1))/flat THREADS=1 timeout 1800 $(LAYPNR) -exit -no_init checks/flat_timing.tcl \
	    > $(call grade_checks_dir,$(1))/flat/$(mode)_$(corner).log 2>&1; \
	    echo $$$$? > $(call grade_checks_dir,$(1))/flat/$(mode)_$(corner).status; } &)) \
	wait
	status=0; \
	for run in func_slow func_typical func_fast shift_slow shift_typical shift_fast; do \
	  grep -E '^(PASS|FAIL|INFO)' $(call grade_checks_dir,$(1))/flat/$$$$run.log; \
	  test "$$$$(cat $(call grade_checks_dir,$(1))/flat/$$$$run.status)" = 0 || status=1; \
	done; \
	python3 checks/hold_buffers.py $(call GRADE_VIEWS,$(1),nfp_tile) || status=1; \
	python3 checks/hold_classes.py $(call GRADE_VIEWS,$(1),nfp_tile) $(call grade_final,$(1),nfp_tile)/scan_chains.txt \
	  $(call GRADE_VIEWS,$(1),nfp_top) $(1) || status=1; \
	exit $$$$status

# The flat check seen to fail: the FF session with the tile's jb_ minimum raised above what the
# hubs deliver must fail on that group's delivered minimum, and on nothing else.
check-flat-planted-$(1): $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	rm -rf $(call grade_checks_dir,$(1))/flat_planted && mkdir -p $(call grade_checks_dir,$(1))/flat_planted
	sed -E 's/^set_input_delay [0-9.]+ (-clock \[get_clocks \{clk_core\}\] -min .*\[get_ports \{jb_)/set_input_delay 90.0000 \1/' \
	  $(call grade_final,$(1),nfp_tile)/6_final_FF.sdc > $(call grade_checks_dir,$(1))/flat_planted/tile_FF.sdc
	test "$$$$(diff $(call grade_final,$(1),nfp_tile)/6_final_FF.sdc $(call grade_checks_dir,$(1))/flat_planted/tile_FF.sdc | grep -c '^>')" -gt 100
	MODE=func CORNER=fast LIB_FILES='$(call flat_libs,fast)' \
	  TILE_NETLIST=$(call GRADE_VIEWS,$(1),nfp_tile) TILE_SPEF=$(call grade_checks_dir,$(1))/views/nfp_tile/nfp_tile.spef \
	  TOP_NETLIST=$(call GRADE_VIEWS,$(1),nfp_top) TOP_SPEF=$(call grade_checks_dir,$(1))/views/nfp_top/nfp_top.spef \
	  SDC=constraints/nfp_top_$(1)/func.sdc CLOCK_TREE=$$$$(cat $(call grade_checks_dir,$(1))/views/nfp_top/clock_tree) \
	  VIEWS="planted" TILE_SDC=$(call grade_checks_dir,$(1))/flat_planted/tile_FF.sdc BUDGET_VERDICT=1 \
	  REPORT_DIR=$(call grade_checks_dir,$(1))/flat_planted THREADS=1 timeout 1800 $(LAYPNR) -exit -no_init checks/flat_timing.tcl \
	  > $(call grade_checks_dir,$(1))/flat_planted/func_fast.log 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL)' $(call grade_checks_dir,$(1))/flat_planted/func_fast.log; \
	test $$$$status = 1 && \
	test "$$$$(grep -c '^FAIL' $(call grade_checks_dir,$(1))/flat_planted/func_fast.log)" = 1 && \
	grep -q '^FAIL flat func fast jb_ delivered input minimum' $(call grade_checks_dir,$(1))/flat_planted/func_fast.log \
	  && echo "PASS planted budget: the flat check failed on jb_ alone" \
	  || { echo "FAIL planted budget: the flat check did not fail on jb_ alone"; exit 1; }

# clock skew of each level at the slow, typical and fast corners
check-skew-$(1): $(call GRADE_VIEWS,$(1),nfp_tile) $(call GRADE_VIEWS,$(1),nfp_top)
	rm -rf $(call grade_checks_dir,$(1))/skew && mkdir -p $(call grade_checks_dir,$(1))/skew
	$(foreach design,nfp_tile nfp_top,$(foreach corner,slow typical fast,\
	  { LEVEL=$(design) CORNER=$(corner) SIGNOFF_CORNER=$(call signoff_corner,$(corner)) \
	    LIB_FILES='$(call flat_libs,$(corner)) $(if $(filter nfp_top,$(design)),$(call grade_tile_lib,$(1),$(corner)))' \
	    NETLIST=$(call GRADE_VIEWS,$(1),$(design)) SPEF=$(call grade_checks_dir,$(1))/views/$(design)/$(design).spef \
	    SDC=constraints/$(design)_$(1)/func.sdc CLOCK_TREE=$$$$(cat $(call grade_checks_dir,$(1))/views/$(design)/clock_tree) \
	    VIEWS="$$$$(cat $(call grade_checks_dir,$(1))/views/$(design)/source)" \
	    THREADS=1 timeout 900 $(LAYPNR) -exit -no_init checks/clock_skew.tcl \
	    > $(call grade_checks_dir,$(1))/skew/$(design)_$(corner).log 2>&1; \
	    echo $$$$? > $(call grade_checks_dir,$(1))/skew/$(design)_$(corner).status; } &)) \
	wait
	status=0; \
	for run in $(foreach design,nfp_tile nfp_top,$(foreach corner,slow typical fast,$(design)_$(corner))); do \
	  grep -E '^(PASS|FAIL|INFO)' $(call grade_checks_dir,$(1))/skew/$$$$run.log; \
	  test "$$$$(cat $(call grade_checks_dir,$(1))/skew/$$$$run.status)" = 0 || status=1; \
	done; \
	exit $$$$status
endef
$(foreach grade,$(GRADES),$(eval $(call grade_check_rules,$(grade))))
