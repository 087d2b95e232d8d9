# After the repairs on the global routes: every input port that meets a logic gate gets its buffer
# back, then the 1.0 GHz grade's reports
# Sign-off's electrical check wants a buffer at each port that switches. The setup repairs may take
# a port's buffer out: in the first trials on the grade's new tile the repair at the tree took out
# those of s_axis_tdata[114] and [115], hold cells took their place, and the repair on the global
# routes tied an OR3 straight to both ports (run r21; run r18 had met it at [115]). Holding the
# ports' buffers from the repairs cost the m_axis_tready paths 9 ps of setup, so the buffers are
# put back here, on the nets that lost them, and routed with the rest. A port that drives only
# buffers, inverters (the repair's strings on long inputs) or a tile's pin needs none.
set block [ord::get_db_block]
set mended 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set logic {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      lappend logic [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $logic]} continue
  set port [$bterm getName]
  insert_buffer -load_pins $logic -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_mend$mended \
    -net_name port_mend$mended
  utl::info FLW 976 "input $port: a buffer put back ahead of [llength $logic] logic pins"
  incr mended
}
detailed_placement
global_route -end_incremental
utl::info FLW 977 "$mended input ports given their buffer back after the repairs"
if {$mended} {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

source $::env(COMMON_DIR)/global_route_reports.tcl
