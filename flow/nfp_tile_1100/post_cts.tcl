# After the tree: scan chains in leaf order, then the three corners in modes of their own, then
# timing repair and legal placement as at the 1.0 GHz grade (flow/common/post_cts.tcl)
source $::env(COMMON_DIR)/scan_reorder.tcl
source $::env(GRADE_DIR)/corner_modes.tcl
corner_modes cts
source $::env(TOOL_HOOKS)/hold_missed_only.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(COMMON_DIR)/reports.tcl
write_stage_reports cts
