# Placement settings of the grade: the drain's output stage in the east end zone, then the 1.0 GHz
# grade's settings

# The output stage (m_axis register, tvalid, the output buffer, its count and gates) is fenced into
# the east end zone beside the m_axis pins. Left free, the placer put m_axis_tvalid in the spine,
# 250 um from its pin, for its fan-out into the drain's control, and m_axis_tready then crossed that
# distance twice on its way to the output gates' enables, which the tree clocks 80 ps early.
source $::env(LEVEL_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set geometry [top_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set end_zone [dict get $geometry end_zone]

if {[$block findRegion drain_output] eq "NULL"} {
  set region [odb::dbRegion_create $block drain_output]
  odb::dbBox_create $region [expr {round(($die_width - $end_zone) * $dbu)}] [expr {round(0.3 * $die_height * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(0.7 * $die_height * $dbu)}]
  set group [odb::dbGroup_create $region drain_output]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_drain\.(m_axis_|buffer_count|g_buffer|u_output_gate)} $name]} continue
    $group addInst $inst
    incr members
  }
  utl::info FLW 975 "drain output stage: $members cells fenced into the east end zone"
}

source $::env(COMMON_DIR)/place_settings.tcl
