# Scan chains stitched by location after a first placement
# The level's own chains use the scan_in bits that drive nothing yet (at the top, the others pass
# to the tiles), in rising order. SCAN_CHAINS gives their clocks in that order, each with its count
# of chains or * for the rest. The scan flop has only QN, so every flop inverts the shifted data;
# the chain file gives the count for the shift test.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_length $::env(SCAN_MAX_FLOPS)

# first placement, for the order of the chains
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density [place_density_with_lb_addon]
}

# the single input through which a buffer, inverter or clock gate passes its signal
proc pass_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# port or flop at the source of an input, through buffers, inverters and clock gates
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
    set iterm [pass_input $inst]
    if {$iterm eq "NULL"} { return "" }
  }
}

# scan flops by clock domain
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [source_of [$inst findITerm CLK]] kind clock
  if {$kind ne "port"} {
    utl::error FLW 911 "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $clock $inst
  dict set clock_of $inst $clock
}

# First stage of a synchronizer: its data comes from a flop of another clock. No chain may end on
# one, because the capture into scan_out would then cross clocks.
proc first_sync_stage {inst clock_of} {
  lassign [source_of [$inst findITerm D]] kind source
  expr {$kind eq "flop" && [dict get $clock_of $source] ne [dict get $clock_of $inst]}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# odb refuses new connections on dont_touch flops, such as those of the bit slices
proc attach {inst pin net} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $dont_touch
}

proc pin_net {inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    attach $inst $pin $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out flops inversions, then the flops from scan_in to scan_out"

# free scan ports by clock
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} continue
  set net [$bterm getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
  }
  if {$loads == 0} { lappend free $port }
}
set free [lsort -integer $free]
set fixed 0
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {$chains ne "*"} { incr fixed $chains }
}
set first 0
set domain_ports {}
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {$chains eq "*"} { set chains [expr {[llength $free] - $fixed}] }
  dict set domain_ports $clock [lrange $free $first [expr {$first + $chains - 1}]]
  incr first $chains
}

dict for {clock domain_port_list} $domain_ports {
  set chains [llength $domain_port_list]
  if {![dict exists $domains $clock]} {
    utl::error FLW 912 "no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  set count [llength $flops]
  # A domain that overfills its chains is still stitched, so that the layout goes on, and the
  # chain file and the check of the reports show the miss.
  if {$count > $chains * $max_length} {
    utl::warn FLW 913 "$count flops on $clock do not fit $chains chains of $max_length"
  }

  # strips across the die by x, each a U from its lower end up and back
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
  set ports {}
  foreach port $domain_port_list {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    lappend ports [list $port [[$bterm getBBox] xMin]]
  }
  set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]

  set start 0
  for {set n 0} {$n < $chains} {incr n} {
    set end [expr {($n + 1) * $count / $chains}]
    set strip [lrange $by_x $start [expr {$end - 1}]]
    set start $end
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set up {}
    set down {}
    foreach entry $strip {
      if {[lindex $entry 1] < $middle} { lappend up $entry } else { lappend down $entry }
    }
    set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]
    set order [lmap entry $order { lindex $entry 0 }]

    # never end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![first_sync_stage [lindex $order $k] $clock_of]} break
    }
    if {$k < 0} {
      utl::error FLW 914 "chain $n of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    # stitch
    set port [lindex $ports $n 0]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      attach $flop SI $net
      set net [pin_net $flop QN "[$flop getName]_QN"]
    }

    # scan_out leaves its tie cell for the last flop
    set old [$scan_out getNet]
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }

    set length [llength $order]
    puts $chain_file "chain $n $clock scan_in\[$port\] scan_out\[$port\] $length $length"
    foreach flop $order {
      puts $chain_file "  [$flop getName]"
    }
    utl::info FLW 915 "Scan chain $n of $clock: scan_in\[$port\] to scan_out\[$port\], $length flops"
  }
}
close $chain_file
