# Congestion picture of a level: a global route of its routed netlist and placement (the DEF),
# drawn as the router's congestion heat map, with the overflow in the log
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
# the detailed wires go, so that every signal net is routed again globally
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
gui::show {
  global_route -verbose -congestion_report_file congestion_picture.rpt
  gui::fit
  gui::dump_heatmap Routing congestion_picture.csv
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 600 $::env(PICTURE)
} false
