# Scan chains put in order again once the clock tree is built
# The chains were stitched by location before the tree (scan_stitch.tcl). A shift path between two
# flops on different leaves of the tree needs a hold buffer for the skew and derating between the
# leaves, and one between flops of the same leaf almost never does. Each chain keeps its flops, its
# ports and its last flop (never a synchronizer's first stage). Its flops are grouped by leaf, and
# the chain is walked from its first flop: the next group is the one with the flop nearest the end
# so far, and a group is walked from that flop to its nearest neighbour, so that the chain's wire
# stays near that of the stitch by location. The chain file is written again for the later stages
# and the checks.
set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

# the chains as stitched: header line, then flop names
if {[catch {open $chain_path} chain_file]} {
  utl::error FLW 961 "no chain file to reorder: $chain_file"
}
set chains {}
set header ""
foreach line [split [read $chain_file] "\n"] {
  if {[string match "#*" $line]} {
    set comment $line
  } elseif {[string match "chain *" $line]} {
    set header $line
    dict set chains $header {}
  } elseif {[string trim $line] ne ""} {
    if {$header eq ""} {
      utl::error FLW 962 "flop before the first chain in $chain_path: $line"
    }
    dict lappend chains $header [string trim $line]
  }
}
close $chain_file
if {![dict size $chains]} {
  utl::error FLW 963 "no chains in $chain_path"
}

# the net on an instance's pin, or NULL
proc pin_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# odb refuses new connections on dont_touch flops, such as those of the bit slices
proc connect_pin {inst pin net} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_between {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc chain_length {flops} {
  set length 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    incr length [distance_between [centre_of [lindex $flops $k]] [centre_of [lindex $flops [expr {$k - 1}]]]]
  }
  return $length
}

proc leaf_transitions {flops} {
  set count 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[pin_net_of [lindex $flops $k] CLK] ne [pin_net_of [lindex $flops [expr {$k - 1}]] CLK]} {
      incr count
    }
  }
  return $count
}

set before 0
set after 0
set length_before 0
set length_after 0
set out [open $chain_path.new w]
puts $out $comment
dict for {header names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 964 "chain flop $name not found"
    }
    lappend flops $inst
  }
  incr before [leaf_transitions $flops]
  incr length_before [chain_length $flops]

  # groups by leaf; from the chain's first flop, the group with the flop nearest the end so far is
  # next, walked from that flop to its nearest neighbour and so on; the last flop stays last
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 0 end-1] {
    dict lappend groups [pin_net_of $inst CLK] $inst
  }
  set groups [dict values $groups]
  set order {}
  set at [centre_of [lindex $flops 0]]
  while {[llength $groups]} {
    set best_group 0
    set best_distance ""
    set k 0
    foreach group $groups {
      foreach inst $group {
        set distance [distance_between $at [centre_of $inst]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_group $k
          set best_distance $distance
        }
      }
      incr k
    }
    set left [lindex $groups $best_group]
    set groups [lreplace $groups $best_group $best_group]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set k 0
      foreach inst $left {
        set distance [distance_between $at [centre_of $inst]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      set inst [lindex $left $best]
      lappend order $inst
      set at [centre_of $inst]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  incr after [leaf_transitions $order]
  incr length_after [chain_length $order]

  # stitch again: the first flop takes the chain's input net, each next one the QN net before it
  set input [pin_net_of [lindex $flops 0] SI]
  set nets [list $input]
  foreach inst [lrange $order 0 end-1] {
    set net [pin_net_of $inst QN]
    if {$net eq "NULL"} {
      utl::error FLW 965 "chain flop [$inst getName] has no net on QN"
    }
    lappend nets $net
  }
  foreach inst $order net $nets {
    if {[pin_net_of $inst SI] ne $net} {
      connect_pin $inst SI $net
    }
  }

  puts $out $header
  foreach inst $order {
    puts $out "  [$inst getName]"
  }
}
close $out
file rename -force $chain_path.new $chain_path

# A flop's QN net that fed only the next flop's SI through buffers now leaves those buffers without
# a load: remove them.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set net [pin_net_of $inst Y]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}

set dbu [$block getDefUnits]
utl::info FLW 966 [format "Scan chains in leaf order: %d leaf changes between chain neighbours before, %d after; flop to flop %.0f um before, %.0f um after; %d buffers without load removed" \
  $before $after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
