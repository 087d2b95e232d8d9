# Input registers one level higher up the clock tree, then the tile's steps after the tree
# The input minimums are FF figures, and at SS the derated tree puts a capturing register's late
# edge so far after the reference register's early one that every hub input needed a hold buffer.
# The paths that these registers launch have hold slack to spare, so we clock them early instead.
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

# data inputs: all but the clock, the scan enable and the scan inputs
proc data_inputs {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk_core scan_en} || [string match scan_in* $name]} continue
    lappend bterms $bterm
  }
  return $bterms
}

# registers whose D input an input port reaches through buffers alone
set registers {}
foreach bterm [data_inputs $block] {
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

# Where input registers make at least half of a leaf's sinks and its parent is a buffer, not a clock
# gate, they go to a copy of the leaf on the parent's input net.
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
utl::info FLW 981 "Input registers: [dict size $registers] found, $moved moved to $copies leaves one level up, $resized tree buffers sized up, $removed removed"
detailed_placement

source $::env(COMMON_DIR)/post_cts.tcl

# Hold repair at global route also pads ends that meet the margin narrowly, and it padded inputs
# that met it at both corners. Such an input keeps its nets as they are from here on.
set kept 0
foreach bterm [data_inputs $block] {
  set slack {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -from [get_ports [$bterm getName]] -path_delay min -corner $corner]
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
utl::info FLW 982 "Input paths kept from later hold repair: $kept"
