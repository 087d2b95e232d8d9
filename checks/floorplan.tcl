# Placed design against the floorplan and scan targets of the requirements
# Environment: LEVEL (nfp_tile or nfp_top), DEF, LEF_FILES, CONFIG (the level's config.mk),
# SCAN_CHAINS (chains expected on the level's own scan ports), optional SCAN_FIRST (index of the
# first of them, 0 unless set), SITES (scripted sites of the bit-slice registers) and SLICE_SHARE.

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need LEVEL]
foreach lef [need LEF_FILES] {
  read_lef $lef
}
read_def [need DEF]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: no design in [need DEF]"
  exit 1
}
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$level eq "nfp_tile"} {
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($aspect - 0.5) <= 0.02}] [format "width over height %.3f (target 0.5)" $aspect]
} else {
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($aspect - 2.0) <= 0.04}] [format "width over height %.3f (target 2.0)" $aspect]
}

# utilization of the core by standard cells
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0} {
  verdict utilization 0 "the design has no rows"
} elseif {$level eq "nfp_tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict utilization [expr {$utilization >= 55.0 && $utilization <= 66.0}] \
    [format "%.1f%% of %.0f um2 (target 60%%, placed cells may add up to 6 points)" $utilization $core_area]
} else {
  puts [format "INFO utilization: standard cells %.0f um2 in %.0f um2 of rows, macros %.0f um2" \
    $cell_area $core_area $macro_area]
}

# pins: sides and layers
set top_layer [expr {$level eq "nfp_tile" ? "M5" : "M7"}]
set top_number [string range $top_layer 1 end]
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}
set misplaced {}
set high {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set sides [pin_side $bterm]
  if {$level eq "nfp_tile"} {
    set wanted {south}
  } elseif {[regexp {^(s_axis_|reg_|clk_|rst_)} $name]} {
    set wanted {west}
  } elseif {[regexp {^m_axis_} $name]} {
    set wanted {east}
  } elseif {[regexp {^scan_} $name]} {
    set wanted {west east}
  } else {
    set wanted {}
  }
  set good 0
  foreach side $sides {
    if {$side in $wanted} { set good 1 }
  }
  if {!$good} {
    lappend misplaced "$name ([join $sides /])"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> number] && $number > $top_number} {
        lappend high "$name on $layer"
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $misplaced] off their side [lrange $misplaced 0 5]"
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above $top_layer [lrange $high 0 5]"

# routing layers in the flow's settings
set config [open [need CONFIG]]
set settings [read $config]
close $config
set max_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
verdict routing_layers [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is '$max_layer' (limit $top_layer)"

# macros: orientation, channels and the spine
if {$level eq "nfp_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "nfp_tile"} { lappend tiles $inst }
    if {$master eq "fakeram_256x64"} { lappend srams $inst }
  }
  verdict macro_count [expr {[llength $tiles] == 16 && [llength $srams] == 4}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs"
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set upper {}
  set lower {}
  set wrong {}
  foreach inst $tiles {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box yMin] > $middle} {
      lappend upper [list [$box xMin] [$box xMax] [$box yMin]]
      if {$orient ne "R0"} { lappend wrong "[$inst getName] $orient above the spine" }
    } else {
      lappend lower [list [$box xMin] [$box xMax] [$box yMax]]
      if {$orient ne "MX"} { lappend wrong "[$inst getName] $orient below the spine" }
    }
    if {![string match "*FIRM*" [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  verdict tile_rows [expr {[llength $upper] == 8 && [llength $lower] == 8 && [llength $wrong] == 0}] \
    "[llength $upper] above and [llength $lower] below the spine [lrange $wrong 0 3]"
  set widest 0.0
  foreach row [list $upper $lower] {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
      if {$gap > $widest} { set widest $gap }
    }
  }
  verdict channels [expr {$widest <= 12.0 && $widest > 0}] [format "widest channel %.2f um (limit 12)" $widest]
  set spine_low [expr {[llength $lower] ? [tcl::mathfunc::max {*}[lmap tile $lower {lindex $tile 2}]] : 0}]
  set spine_high [expr {[llength $upper] ? [tcl::mathfunc::min {*}[lmap tile $upper {lindex $tile 2}]] : 0}]
  set wrong {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { lappend wrong "[$inst getName] outside the spine" }
  }
  verdict srams [expr {[llength $wrong] == 0}] [format "spine %.1f um high [lrange $wrong 0 3]" [um [expr {$spine_high - $spine_low}]]]

  # keep-outs: no standard cell over a macro or within its halo
  set halo [expr {round(1.0 * $dbu)}]
  set intruders 0
  set boxes [lmap inst [concat $tiles $srams] {$inst getBBox}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  verdict keepouts [expr {$intruders == 0}] "$intruders standard cells over a macro or within 1 um of it"
}

# scan chains: trace each from its scan_in port through the scan inputs to its scan_out port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_flop {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

# the next scan input or scan output behind a net, through buffers and inverters
proc scan_successor {net} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} { continue }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return [list none ""]
}

set expected [need SCAN_CHAINS]
set first 0
if {[info exists ::env(SCAN_FIRST)] && $::env(SCAN_FIRST) ne ""} {
  set first $::env(SCAN_FIRST)
}
set chains 0
set problems {}
set seen [dict create]
set longest 0
for {set chain $first} {$chain < $first + $expected} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set flops 0
  set clocks {}
  set ended ""
  for {set step 0} {$step < 2000 && $net ne "NULL" && $ended eq ""} {incr step} {
    lassign [scan_successor $net] kind found
    if {$kind eq "port"} {
      set ended $found
    } elseif {$kind eq "flop"} {
      incr flops
      dict incr seen [$found getName]
      lappend clocks [clock_root [$found findITerm CLK]]
      set net [[$found findITerm QN] getNet]
    } else {
      set net "NULL"
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$ended' after $flops flops"
    continue
  }
  incr chains
  if {$flops > $longest} { set longest $flops }
  if {$flops > 300} { lappend problems "chain $chain holds $flops flops" }
  if {[llength [lsort -unique $clocks]] != 1} { lappend problems "chain $chain mixes clocks [lsort -unique $clocks]" }
}
# The spare flops (spare_GROUP_flop_N) stay off the chains by design, so that an ECO that uses one
# changes no chain (specification, Spare cells); they are counted apart.
set total 0
set unchained 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  if {[$inst findITerm CLK] eq "NULL" || [regexp {^ICG} [$master getName]]} { continue }
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    if {[regexp {^spare_[A-Za-z0-9_]+_flop_[0-9]+$} [$inst getName]] && ![dict exists $seen [$inst getName]]} {
      incr spares
      continue
    }
    incr total
    if {![dict exists $seen [$inst getName]]} { incr unchained }
  }
}
set twice [llength [lmap {name count} $seen {if {$count > 1} {set name} else continue}]]
verdict scan_chains [expr {$chains == $expected && [llength $problems] == 0 && $unchained == 0 && $twice == 0}] \
  "$chains of $expected chains traced, longest $longest flops, $total flops, $unchained on no chain, $twice on two, $spares spare flops off the chains by design [lrange $problems 0 4]"

# bit-slice registers near their scripted sites
if {[info exists ::env(SITES)] && $::env(SITES) ne ""} {
  set stream [open $::env(SITES)]
  set near 0
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "#*" $line] || [llength $fields] != 3} { continue }
    lassign $fields name x y
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set box [$inst getBBox]
    if {hypot([um [$box xMin]] - $x, [um [$box yMin]] - $y) <= 2.0} { incr near }
  }
  close $stream
  set share [expr {$count ? 100.0 * $near / $count : 0.0}]
  verdict bit_slices [expr {$count > 0 && $share >= 95.0}] \
    [format "%d of %d registers within 2 um of their site (%.1f%%, limit 95%%)" $near $count $share]
}

puts "floorplan check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
