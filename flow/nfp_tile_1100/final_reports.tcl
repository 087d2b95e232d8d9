# Reports on the extracted layout, with the extracted parasitics read again for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(COMMON_DIR)/reports.tcl
write_stage_reports final
