# Reports after global placement
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports global_place
