# After the tree: SRAM clock pins onto the register tree, then the common timing repair
set block [ord::get_db_block]

# centres of the registers clocked by a net
proc register_centres {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# does a clock net descend from the named net through the tree's buffers
proc descends_from {net root depth} {
  for {set level 0} {$level < $depth} {incr level} {
    if {[$net getName] eq $root} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net one level above the
# leaf that serves the register nearest that pin. It is then clocked one buffer below that level,
# as the registers around it are.
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach net [$block getNets] {
    set registers [register_centres $net]
    if {![llength $registers]} continue
    if {![descends_from $net $root 32]} continue
    foreach register $registers {
      lassign $register x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf $net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no register leaf of $root found for SRAM [$inst getName]"
  }

  # the leaf's driver and the net above it
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} break
  }
  set leaf_buffer [$driver getInst]
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} break
  }
  set parent [$input getNet]

  # a copy of the leaf buffer just west of the pin, outside the SRAM
  set name [string map {\\ {} . _ [ _ ] {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $buffer setLocation [expr {[$pin_box xMin] - 4 * [$block getDefUnits]}] [expr {$pin_y - [$pin_box dy]}]
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { $buffer_pin connect $parent }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
  }
  $iterm connect $net
  utl::info FLW 954 [format "SRAM %s: clock from %s through %s, as %s, whose nearest register is %.1f um away" \
    [$inst getName] [$parent getName] [$buffer getName] [$leaf getName] \
    [expr {double($best) / [$block getDefUnits]}]]
}
global_connect
detailed_placement

source $::env(COMMON_DIR)/post_cts.tcl
