# Neighbor force tile, 1.1 GHz speed grade, for the flow: functional clocks with the scan enable left free (ps, fF)

# compute clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
# Minimums: the earliest arrival that the hubs deliver in the top's flat timing at FF, less 6 ps
# (specification, Port budgets; run r09). rst_core_n leaves its hub as clk_en does, from a register on
# an ungated hub leaf through one inverter, and takes clk_en's minimum of 24 ps: the 30 ps taken from
# run r10 depended on that build's lead of the hub leaf over the tile's reference register
# (specification, Speed grades).
set_input_delay {*}$outside -min 34 [get_ports jb_*]
set_input_delay {*}$outside -min 35 [get_ports drain_addr*]
set_input_delay {*}$outside -min 24 [get_ports rst_core_n]

# root clock gate enable
# The root gate is clocked at the tile's clock pin, ahead of the registers by the tile's insertion
# delay, so this budget leaves that time and the gate's setup to the tile.
set_input_delay {*}$outside -max 400 [get_ports clk_en]
set_input_delay {*}$outside -min 24 [get_ports clk_en]

# candidates and drain words to the hub
set hub_outputs [get_ports {cand_* drain_data*}]
set_output_delay {*}$outside -max 200 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# scan chains
# The top port's nominal 100 ps and the top's repeated wire from the die edge.
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable
# Left free here, so that both the capture and the shift paths are built and repaired for hold.
# The budget is the top's buffer tree from the die edge.
set_input_delay {*}$outside -max 250 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
