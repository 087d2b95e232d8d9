# Tiles and SRAMs placed by script, found by their masters and indexed by their instance names
source $::env(LEVEL_DIR)/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "nfp_tile" && [regexp {g_tile\[([0-9]+)\]} $name -> tile]} {
    lassign [tile_origin $geometry $tile] x y orient
  } elseif {$master eq "fakeram_256x64" && [regexp {g_hub\[([0-9]+)\]} $name -> hub]} {
    lassign [sram_origin $geometry $hub] x y orient
  } else {
    continue
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 [format "%s at %.3f %.3f %s" $name $x $y $orient]
}

# Rows only in the spine and the end zones: the tiles' pins face the spine, so nothing in the tile
# rows or their channels needs a cell, and rows cut short between tiles would get no taps.
lassign $::env(MACRO_PLACE_HALO) halo
dict with geometry {}
set west_end [expr {round(($end_zone - $halo) * $dbu)}]
set east_start [expr {round(($die_width - $end_zone + $halo) * $dbu)}]
set upper_tiles [expr {round(($die_height - $edge_margin - $tile_height - $halo) * $dbu)}]
set lower_tiles [expr {round(($edge_margin + $tile_height + $halo) * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $upper_tiles && [$box yMin] >= $lower_tiles} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $x_low) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $site_width
  set east_origin [expr {$x_high - (($x_high - $east_start) / $site_width) * $site_width}]
  set east_sites [expr {($x_high - $east_origin) / $site_width}]
  odb::dbRow_create $block ${name}_east $site $east_origin $y $orient HORIZONTAL $east_sites $site_width
}

# tool settings that the later stages keep
source $::env(TOOL_HOOKS)/top_parts.tcl
