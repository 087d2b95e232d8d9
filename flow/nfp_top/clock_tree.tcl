# Top clock tree, before the tree builder
# The tree builder puts SRAMs and tiles on one macro tree, which clocked an SRAM well ahead of its
# hub's registers. Each SRAM's clock pin therefore leaves the clock net here and joins the register
# tree that serves its hub once the tree is built (post_cts.tcl). The tiles stay sinks of the
# tree, which balances their pins against the insertion delay that their timing view states.
set block [ord::get_db_block]

# Clock wires are estimated on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $iterm disconnect
  utl::info FLW 952 "SRAM [$inst getName]: clock pin off [$net getName] until the tree is built"
}
