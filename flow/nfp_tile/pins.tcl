# Tile pins, all on the bottom edge, which faces the spine in both rows

# port names of a bus in bit order
proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lsort -dictionary $names
}

# stretch of the bottom edge between two shares of its width
proc edge_stretch {from to} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
  format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]
}

# broadcast bus in bit order, west of the clock
set broadcast [concat [bus_bits jb_data*] [bus_bits jb_valid] [bus_bits jb_kind*] [bus_bits jb_comp*] \
  [bus_bits jb_load] [bus_bits jb_slot*]]
set_io_pin_constraint -pin_names $broadcast -region [edge_stretch 0.04 0.46] -group -order

# clock, enable and reset in the middle
set_io_pin_constraint -pin_names {clk_core clk_en rst_core_n} -region [edge_stretch 0.48 0.52] -group -order

# drain, candidates and scan east of the clock
set_io_pin_constraint -pin_names [concat [bus_bits drain_addr*] [bus_bits drain_data*]] \
  -region [edge_stretch 0.54 0.80] -group -order
set_io_pin_constraint -pin_names [concat [bus_bits cand_valid] [bus_bits cand_end] [bus_bits cand_slot*] \
  [bus_bits cand_index*] [bus_bits cand_flags*]] -region [edge_stretch 0.81 0.88] -group -order
set_io_pin_constraint -pin_names [concat [bus_bits scan_en] [bus_bits scan_in*] [bus_bits scan_out*]] \
  -region [edge_stretch 0.89 0.97] -group -order

# First places, for the scan stitch. Pins are placed again after the first placement, by the same
# constraints, on IO_PLACER_V.
place_pins -hor_layers M4 -ver_layers M3
