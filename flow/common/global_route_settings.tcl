# Settings of global routing: the level's routing reserve, then constraints against the tree
if {[file exists $::env(LEVEL_DIR)/global_route.tcl]} {
  source $::env(LEVEL_DIR)/global_route.tcl
}
source $::env(COMMON_DIR)/constraints_after_tree.tcl
