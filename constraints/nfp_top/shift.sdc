# Neighbor force macro, scan shift mode (ps, fF)

# compute clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# register clock, asynchronous to clk_core
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 150 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# list SRAMs
# The SRAM has a typical view only, so its own delays get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# particle stream in
# The compute reset enters beside the stream on the west edge and is registered at the port
# like it, so it takes the stream's budget.
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast rst_core_n}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# result stream out
set_output_delay {*}$core_outside -max 450 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# register port
# The register reset is registered at the port like the requests, so it takes their budget.
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_reg_n}]
set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
# Chains 300 and 301 hold the clk_reg flops, the rest the clk_core flops. The tester takes a fifth
# of the shift cycle on each side, and the rest crosses the die to the chains.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 300} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set register_chain_inputs [get_ports {scan_in[300] scan_in[301]}]
set register_chain_outputs [get_ports {scan_out[300] scan_out[301]}]
set_input_delay {*}$core_outside -max 2000 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 2000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$register_outside -max 2000 $register_chain_inputs
set_input_delay {*}$register_outside -min 0 $register_chain_inputs
set_output_delay {*}$register_outside -max 2000 $register_chain_outputs
set_output_delay {*}$register_outside -min 0 $register_chain_outputs

# scan enable
# Left free, so that the enable's switching is timed at the shift clocks, into every scan flop, clock
# gate and tile. The tester drives it like the chains' inputs.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# register to compute crossing
# The bounds below take the synchronizers' data pins alone: scan_en, which is free in this mode and
# counts from clk_core, also reaches their scan enable pins, and is timed at the whole shift cycle.
set core_synchronizers [get_pins {u_crossing.u_*_sync.meta*/D}]
set request_fields [get_cells {u_regs.request_operation* u_regs.request_select* u_regs.request_data*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_synchronizers
# The request toggle and the reset flags enter clk_core only through two-flop synchronizers. One
# clk_core period bounds their skew against the held fields. The first stage needs no hold check,
# since an early or late sample only moves the toggle by one cycle.
set_false_path -hold -from [get_clocks clk_reg] -to $core_synchronizers
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
# The request fields are held from before the toggle moves until the acknowledge returns, so they
# settle within this bound, two clk_core cycles before the synchronized toggle samples them.
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# compute to register crossing
set register_synchronizers [get_pins {u_regs.u_*_sync.meta*/D}]
set read_fields [get_cells {u_crossing.read_data*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $register_synchronizers
# The acknowledge toggle and the compute reset flag enter clk_reg only through two-flop
# synchronizers, bounded as in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to $register_synchronizers
set_max_delay 1000 -ignore_clock_latency -from $read_fields -to [get_clocks clk_reg]
# The read data is held from before the acknowledge toggles until the next request, so it settles
# within this bound, two clk_reg cycles before the register side takes it.
set_false_path -hold -from $read_fields -to [get_clocks clk_reg]
