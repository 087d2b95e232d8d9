# Tile clock: the root gate right at the clock pin, the tree builder below it
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock wires are estimated on M5, where the tree runs, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# does a net's fan-in reach the port within a few cells
proc reaches_port {net port depth} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [reaches_port [$input getNet] $port [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

# root gate: the clock gate on the clock pin's net whose enable comes from clk_en
set clock_pin [$block findBTerm clk_core]
set roots {}
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
  if {[reaches_port [[$inst findITerm ENA] getNet] clk_en 3]} { lappend roots $inst }
}
if {[llength $roots] != 1} {
  utl::error FLW 941 "expected one root clock gate enabled by clk_en, found [llength $roots]"
}
set root [lindex $roots 0]

# on the row nearest the pin, centred on it, then legalized and fixed there
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest ""
foreach row [$block getRows] {
  set distance [expr {abs([[$row getBBox] yMin] - $pin_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $row
    set best $distance
  }
}
set site_width [[$nearest getSite] getWidth]
set origin [[$nearest getBBox] xMin]
set x [expr {$origin + (($pin_x - [[$root getMaster] getWidth] / 2 - $origin) / $site_width) * $site_width}]
$root setOrient [$nearest getOrient]
$root setLocation $x [[$nearest getBBox] yMin]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] root_x root_y
utl::info FLW 942 [format "Root clock gate %s at %.3f %.3f, clock pin at %.3f %.3f" [$root getName] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] [expr {double($pin_x) / $dbu}] \
  [expr {double($pin_y) / $dbu}]]
