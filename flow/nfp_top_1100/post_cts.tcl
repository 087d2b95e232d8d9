# After the tree: the drain's output branch, then the 1.0 GHz grade's post-tree steps
set block [ord::get_db_block]

# The output gates (the m_axis register's and the output buffer's) sit with their 129-bit registers
# at the east edge, and the tree clocks those registers about 20 ps ahead of the mean register arrival
# at SS, while m_axis_tready reaches the gates' enables 500 ps after that mean through the out_load
# term. A buffer ahead of the gates' clock pins moves the branch to the mean and gives the enables its
# delay; their registers keep within the ports' 30 ps of the mean.
set gate_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match {u_drain.g_buffer*.u_gate.u_icg} $name] && $name ne "u_drain.u_output_gate.u_icg"} continue
  lappend gate_pins [$inst findITerm CLK]
}
if {[llength $gate_pins] != 3} {
  utl::error FLW 971 "expected the drain's three output gates, found [llength $gate_pins]"
}

set nets [dict create]
foreach iterm $gate_pins {
  dict lappend nets [[$iterm getNet] getName] [get_pins [[$iterm getInst] getName]/CLK]
}
set index 0
dict for {net pins} $nets {
  insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name drain_output_clock_buffer$index \
    -net_name drain_output_clock$index
  utl::info FLW 973 "drain output gates [llength $pins] clocked from $net through drain_output_clock_buffer$index"
  incr index
}
detailed_placement

# The repair at the tree leaves m_axis_tready's hold to the repair on the global routes
# (constraints/nfp_top_1100/flow.sdc); global routing starts from constraints without that
# exception (tools/grade.mk, GRADE_SOURCED_SDC).
set ::env(HOLD_AFTER_TREE_SKIPS_TREADY) 1
source $::env(LEVEL_DIR)/post_cts.tcl
set ::env(HOLD_AFTER_TREE_SKIPS_TREADY) 0
