# Top outline from the tile's real size
source $::env(LEVEL_DIR)/geometry.tcl
set geometry [top_geometry]
dict with geometry {}

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] \
  [expr {$die_height - $margin}]]

set spine [expr {$die_height - 2 * ($edge_margin + $tile_height)}]
puts [format "Top: die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f, end zones %.3f, spine %.3f" \
  $die_width $die_height $tile_width $tile_height $channel $end_zone $spine]
