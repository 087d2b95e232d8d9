# Input registers clocked one tree level early, then the tile's steps after the tree
# The hub inputs go straight into registers, and their minimum budgets are FF figures that hold at
# every corner. At SS the reference register's early arrival and the capturing register's late one
# lie about 44 ps apart, so without padding these inputs miss hold at SS by up to 6 ps. The tree
# builder holds these registers, which sit beside the clock pin, back to the tile's mean latency,
# while every path that they launch has at least 16 ps of hold slack at FF. We therefore take them
# off their leaf onto a copy of it that hangs one level higher up the tree.
set block [ord::get_db_block]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver_of {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# registers whose D input an input port reaches through buffers alone
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk_core scan_en} || [string match scan_in* $name]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] $inst
      }
    }
  }
}

# input registers by leaf
set leaves {}
dict for {name inst} $registers {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf ne "NULL" && [is_buffer $leaf]} {
    dict lappend leaves [$leaf getName] $inst
  }
}

# A leaf moves where input registers are at least half of its sinks and its parent is a buffer, not
# a clock gate. Its input registers go to a copy of the leaf on the parent's input net.
set moved 0
set copies 0
set removed 0
set resized 0
set upper_loads {}
dict for {leaf_name inputs} $leaves {
  set leaf [$block findInst $leaf_name]
  set leaf_net [[$leaf findITerm Y] getNet]
  set parent [driver_of [[$leaf findITerm A] getNet]]
  if {$parent eq "NULL" || ![is_buffer $parent]} continue
  if {2 * [llength $inputs] < [llength [sinks_of $leaf_net]]} continue
  set upper_net [[$parent findITerm A] getNet]

  if {![dict exists $upper_loads [$upper_net getName]]} {
    dict set upper_loads [$upper_net getName] [list [llength [sinks_of $upper_net]] [$parent getMaster]]
  }

  set x 0
  set y 0
  foreach inst $inputs {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_input_$copies]
  set copy_net [odb::dbNet_create $block clknet_input_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $upper_net
  [$copy findITerm Y] connect $copy_net
  $copy setLocation [expr {$x / [llength $inputs]}] [expr {$y / [llength $inputs]}]
  $copy setPlacementStatus PLACED
  incr copies
  foreach inst $inputs {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $copy_net
    $inst setDoNotTouch $dont_touch
    incr moved
  }

  # a leaf left without sinks goes, and so does a parent left without leaves
  foreach buffer [list $leaf $parent] {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [sinks_of $net]]} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
# The tree builder put a small buffer for one load on some of these nets as delay. Where the
# copies more than double its load, it takes the size of the parent below it, or it slows by about
# as much as the copies gain.
dict for {net_name load} $upper_loads {
  lassign $load sinks_before parent_master
  set net [$block findNet $net_name]
  set upper [driver_of $net]
  if {$upper eq "NULL" || ![is_buffer $upper] || [llength [sinks_of $net]] <= 2 * $sinks_before} continue
  if {[[$upper getMaster] getWidth] < [$parent_master getWidth]} {
    $upper swapMaster $parent_master
    incr resized
  }
}
utl::info FLW 971 "Input registers: [dict size $registers] found, $moved moved to $copies leaves one level up, $resized tree buffers sized up, $removed removed"
detailed_placement

source $::env(COMMON_DIR)/post_cts.tcl

# Hold repair at global route pads ends that already meet the margin narrowly, and it padded these
# inputs where every one of them met it at both corners. An input that meets the margin at both
# corners now keeps its nets as they are from here on.
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk_core scan_en} || [string match scan_in* $name]} continue
  set slack {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -from [get_ports $name] -path_delay min -corner $corner]
    if {[llength $paths]} { lappend slack [get_property [lindex $paths 0] slack] }
  }
  if {![llength $slack] || [tcl::mathfunc::min {*}$slack] < $::env(HOLD_SLACK_MARGIN)} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [sinks_of $net] {
      if {[is_buffer [$iterm getInst]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  incr kept
}
utl::info FLW 972 "Input paths kept from later hold repair: $kept"
