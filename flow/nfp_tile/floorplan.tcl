# Tile outline from the cell area of the scan netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area once every flop is a scan flop
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] {SDFH} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core at the target utilization and height over width, die on the tracks of M3 and M5
# (0.432 um across) and on whole M4 tracks and rows (2.16 um up)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_width [expr {sqrt($area / $utilization / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set die_width [format %.3f [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]]
set die_height [format %.3f [expr {ceil(($core_height + 2 * $margin) / 2.16) * 2.16}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "Tile: scan cell area %.1f um2, die %.3f x %.3f um" $area $die_width $die_height]
