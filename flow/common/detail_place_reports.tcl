# Reports after detailed placement
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports detail_place
