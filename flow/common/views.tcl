# Abstract or timing view of a routed block, one corner a session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# clocks through the routed tree, with no latency ahead of the clock pin
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] \
  -cell_name [$block getName] $::env(VIEW_FILE)
