# Reports after detailed routing, with the three corners in modes of their own
source $::env(GRADE_DIR)/corner_modes.tcl
corner_modes route
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports detail_route
