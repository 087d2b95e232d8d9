# Top pins: stream in, register port, clocks and resets on the west edge, stream out on the east,
# scan chains on the edge nearer their tiles or their half of the spine

# port names of a bus in bit order
proc bus_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# stretch of a side edge between two shares of its height
proc edge_stretch {edge from to} {
  set block [ord::get_db_block]
  set height [expr {double([[$block getDieArea] dy]) / [$block getDefUnits]}]
  format "%s:%.3f-%.3f" $edge [expr {$from * $height}] [expr {$to * $height}]
}

# Scan chains by query: a tile's chains go to the edge nearer its column, the register block's
# (the last of SCAN_CHAINS) to the west, and the top's compute chains half to each edge.
set block [ord::get_db_block]
set tile_ports {}
set own_ports {}
foreach port [bus_bits scan_in*] {
  regexp {\[([0-9]+)\]} $port -> chain
  set tile ""
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      regexp {g_tile\[([0-9]+)\]} [string map {\\ {}} [[$iterm getInst] getName]] -> tile
    }
  }
  if {$tile ne ""} { dict set tile_ports $chain $tile } else { lappend own_ports $chain }
}
set register_chains [lindex $::env(SCAN_CHAINS) end]
set core_ports [lrange $own_ports 0 end-$register_chains]
set west_chains [lrange $own_ports end-[expr {$register_chains - 1}] end]
set east_chains {}
lappend west_chains {*}[lrange $core_ports 0 [expr {[llength $core_ports] / 2 - 1}]]
lappend east_chains {*}[lrange $core_ports [expr {[llength $core_ports] / 2}] end]
dict for {chain tile} $tile_ports {
  if {$tile / 2 < 4} { lappend west_chains $chain } else { lappend east_chains $chain }
}
set west_scan {}
foreach chain [lsort -integer $west_chains] {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_scan {}
foreach chain [lsort -integer $east_chains] {
  lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# west edge, bottom to top: scan, register port, clocks and resets at the spine's centre,
# particle stream, scan
set half [expr {[llength $west_scan] / 2}]
set_io_pin_constraint -pin_names [lrange $west_scan 0 [expr {$half - 1}]] \
  -region [edge_stretch left 0.04 0.30] -group -order
set_io_pin_constraint -pin_names [concat [bus_bits reg_*] rst_reg_n clk_reg] \
  -region [edge_stretch left 0.32 0.47] -group -order
set_io_pin_constraint -pin_names {rst_core_n clk_core scan_en} -region [edge_stretch left 0.49 0.51] \
  -group -order
set_io_pin_constraint -pin_names [concat [bus_bits s_axis_tdata*] s_axis_tvalid s_axis_tlast s_axis_tready] \
  -region [edge_stretch left 0.53 0.68] -group -order
set_io_pin_constraint -pin_names [lrange $west_scan $half end] \
  -region [edge_stretch left 0.70 0.96] -group -order

# east edge: result stream at the spine, scan above and below
set half [expr {[llength $east_scan] / 2}]
set_io_pin_constraint -pin_names [lrange $east_scan 0 [expr {$half - 1}]] \
  -region [edge_stretch right 0.04 0.40] -group -order
set_io_pin_constraint -pin_names [concat [bus_bits m_axis_tdata*] m_axis_tvalid m_axis_tlast m_axis_tready] \
  -region [edge_stretch right 0.42 0.58] -group -order
set_io_pin_constraint -pin_names [lrange $east_scan $half end] \
  -region [edge_stretch right 0.60 0.96] -group -order

# First places, for the scan stitch. Pins are placed again after the first placement, by the same
# constraints.
place_pins -hor_layers M4 -ver_layers M5
