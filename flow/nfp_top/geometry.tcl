# Top geometry from the tile's size: eight tile columns in two rows around a horizontal spine
# Positions snap to 0.432 um across (sites, M3 and M5 tracks) and 2.16 um up (rows, M4 tracks),
# so that every tile copy sits on the top's tracks.
proc top_geometry {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile [[ord::get_db] findMaster nfp_tile]
  set sram [[ord::get_db] findMaster fakeram_256x64]
  dict set geometry tile_width [expr {double([$tile getWidth]) / $dbu}]
  dict set geometry tile_height [expr {double([$tile getHeight]) / $dbu}]
  dict set geometry sram_width [expr {double([$sram getWidth]) / $dbu}]
  dict set geometry sram_height [expr {double([$sram getHeight]) / $dbu}]

  # channels at most TILE_CHANNEL, end zones near END_ZONE, tiles 2.16 um inside the die
  dict set geometry channel [expr {floor($::env(TILE_CHANNEL) / 0.432) * 0.432}]
  dict set geometry end_zone [expr {round($::env(END_ZONE) / 0.432) * 0.432}]
  dict set geometry edge_margin 2.16

  # 2:1 die
  dict with geometry {
    set die_width [expr {2 * $end_zone + 8 * $tile_width + 7 * $channel}]
    set die_height [expr {ceil($die_width / 2 / 2.16) * 2.16}]
  }
  dict set geometry die_width $die_width
  dict set geometry die_height $die_height
  return $geometry
}

# tile t = 2 x column + row, row 0 above the spine in R0, row 1 below it mirrored about X
proc tile_origin {geometry tile} {
  dict with geometry {}
  set column [expr {$tile / 2}]
  set x [expr {$end_zone + $column * ($tile_width + $channel)}]
  if {$tile % 2 == 0} {
    return [list $x [expr {$die_height - $edge_margin - $tile_height}] R0]
  }
  return [list $x $edge_margin MX]
}

# SRAM of hub k centred between its two tile columns and in the spine, pins facing west
proc sram_origin {geometry hub} {
  dict with geometry {}
  set center [expr {$end_zone + 2 * $hub * ($tile_width + $channel) + $tile_width + $channel / 2}]
  set x [expr {round(($center - $sram_width / 2) / 0.432) * 0.432}]
  set y [expr {round(($die_height - $sram_height) / 2 / 2.16) * 2.16}]
  return [list $x $y R0]
}
