# Neighbor force tile, 1.1 GHz speed grade, scan shift mode (ps, fF)

# compute clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift
# The chains shift with their enable held at 1, which also forces every clock gate on.
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load
# The load is one optimally repeated M4 segment of the top's wire and the repeater it drives.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 17 [all_outputs]

# budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# broadcast bus, drain select and reset copy from the hub
set hub_inputs [get_ports {jb_* drain_addr* rst_core_n}]
set_input_delay {*}$outside -max 200 $hub_inputs
# Minimums of each corner: the earliest arrival that the grade top's hubs deliver to the class in
# flat timing at that corner (run r20), less the 6 ps by which flat timing reads hold in the tile
# worse than the tile alone at FF, scaled to 9 ps at TT and 12 ps at SS as the arrivals scale
# (specification, Speed grades, Tile hold recovery). The corner is sign-off's session's; the flow
# sets it for each of its modes.
if {![info exists ::env(SIGNOFF_CORNER)]} {
  error "the grade tile's input minimums need SIGNOFF_CORNER (SS, TT or FF)"
}
set minimums [dict get {
  SS {jb 87 drain_addr 100 rst_core_n 87 clk_en 85}
  TT {jb 58 drain_addr 72 rst_core_n 60 clk_en 55}
  FF {jb 41 drain_addr 53 rst_core_n 45 clk_en 38}
} $::env(SIGNOFF_CORNER)]
set_input_delay {*}$outside -min [dict get $minimums jb] [get_ports jb_*]
set_input_delay {*}$outside -min [dict get $minimums drain_addr] [get_ports drain_addr*]
set_input_delay {*}$outside -min [dict get $minimums rst_core_n] [get_ports rst_core_n]

# root clock gate enable
# The root gate is clocked at the tile's clock pin, ahead of the registers by the tile's insertion
# delay, so this budget leaves that time and the gate's setup to the tile.
set_input_delay {*}$outside -max 400 [get_ports clk_en]
set_input_delay {*}$outside -min [dict get $minimums clk_en] [get_ports clk_en]

# candidates and drain words to the hub
set hub_outputs [get_ports {cand_* drain_data*}]
set_output_delay {*}$outside -max 200 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# scan chains
# The top's port budget of 2000 ps plus its repeated wire from the die edge.
set_input_delay {*}$outside -max 2250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
