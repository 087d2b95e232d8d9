# Settings of global routing: the three corners in modes of their own, for the repair on the global
# routes (the 1.0 GHz grade reads its one set of constraints again here)
source $::env(GRADE_DIR)/corner_modes.tcl
corner_modes global_route
source $::env(TOOL_HOOKS)/hold_missed_only.tcl
