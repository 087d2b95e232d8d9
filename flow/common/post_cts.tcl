# Scan chains in leaf order, then timing repair and legal placement after the clock tree
source $::env(COMMON_DIR)/scan_reorder.tcl
source $::env(COMMON_DIR)/constraints_after_tree.tcl
estimate_parasitics -placement

# Hold repair may add HOLD_BUFFER_PERCENT of the cells in buffers, where the level sets it.
set buffer_cap {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set buffer_cap [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$buffer_cap
detailed_placement
estimate_parasitics -placement

source $::env(COMMON_DIR)/reports.tcl
write_stage_reports cts
