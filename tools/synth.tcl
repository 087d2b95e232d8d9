# Synthesis of one level at the slow corner (gatesyn script; run by tools/flow.mk)
set design $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries: LVT first, so registers and clock cells come from it; macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)

# sources
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $module
}
read_rtl -top $design -ignore_assertions {*}$boxes {*}$::env(VERILOG_FILES)

# registers stay as written, in their own polarity, for the equivalence proof and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Clock gates are instantiated by the RTL, including ones whose enable is constant in a mode.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# SLVT is capped at a quarter of the cells. At the default price of leakage (0.04) the tile came out
# at 29% SLVT, at 0.15 at 10% with the same estimated slack.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out/stages

write_netlist $out/$design.v
write_hints $out/hints
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
