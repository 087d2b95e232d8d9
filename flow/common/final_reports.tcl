# Reports on the extracted layout
# The stock report reads the parasitics once for all corners, which left fast-corner hold some
# picoseconds off sign-off's. They are read again for each corner, after the constraints.
source $::env(COMMON_DIR)/constraints_after_tree.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(COMMON_DIR)/reports.tcl
write_stage_reports final
