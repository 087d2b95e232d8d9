# Reports after global routing
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports global_route
