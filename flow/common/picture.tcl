# Layout picture of a placed or routed level
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LEVEL).def

# Cells, macros and pins without the supply grid, and signal wires once routed
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 800 $::env(PICTURE)
} false
