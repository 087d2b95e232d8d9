# Before the final reports: the three corners in modes of their own, and each mode's constraints
# written beside the stage's, for the flat check of the top
source $::env(GRADE_DIR)/corner_modes.tcl
corner_modes final
write_corner_constraints $::env(RESULTS_DIR)/6_final
