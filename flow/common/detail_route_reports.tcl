# Reports after detailed routing
# Timing here still rests on estimates: extraction would drop the router's patches from the
# database that this step writes, so the final stage extracts.
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports detail_route
