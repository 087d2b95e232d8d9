# Routed repair (laypnr hook after detailed routing): hold and setup on extracted parasitics,
# routed again round by round, then the stage's reports
# The stock flow drops HOLD_SLACK_MARGIN before this step, so the level passes it again as
# ROUTED_HOLD_MARGIN.
source $::env(COMMON_DIR)/constraints_after_tree.tcl
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(COMMON_DIR)/reports.tcl
write_stage_reports detail_route
