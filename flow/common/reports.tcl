# Reports of a layout stage: figures as "name value" lines in STAGE.rpt, details beside it
# flow/common/check_reports.tcl reads them.

proc write_stage_reports {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reports $::env(REPORTS_DIR)
  set out [open $reports/$stage.rpt w]

  # constraints
  check_setup -verbose > $reports/${stage}_check_setup.rpt
  check_setup -unconstrained_endpoints > $reports/${stage}_unconstrained.rpt
  set file [open $reports/${stage}_unconstrained.rpt]
  set unconstrained 0
  foreach line [split [read $file] \n] {
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} {
      set unconstrained $count
    }
  }
  close $file
  puts $out "unconstrained_endpoints $unconstrained"

  # timing, in ps
  puts $out [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max])}]]
  puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $out [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [expr {min(0, [worst_slack -min])}]]
  puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]

  # the same at each corner: setup counts at the slow one, hold at the fast one
  if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
      puts $out [format "setup_worst_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
      puts $out [format "hold_worst_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
      puts $out [format "setup_wns_%s_ps %.1f" $corner [expr {min(0, [worst_slack -max -corner $corner])}]]
      puts $out [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
      puts $out [format "hold_wns_%s_ps %.1f" $corner [expr {min(0, [worst_slack -min -corner $corner])}]]
      puts $out [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
  }

  # clock tree, once built
  if {$stage ni {global_place detail_place}} {
    report_clock_skew -digits 1 > $reports/${stage}_clock_skew.rpt
    report_clock_skew -hold -digits 1 >> $reports/${stage}_clock_skew.rpt
    report_clock_latency -digits 1 > $reports/${stage}_clock_latency.rpt
  }

  # worst paths: slack, logic cells between start and end, start, end
  set paths [open $reports/${stage}_worst_paths.rpt w]
  puts $paths "# slack_ps cells startpoint endpoint"
  foreach end [find_timing_paths -path_delay max -group_path_count 40 -unique_paths_to_endpoint -sort_by_slack] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set cells [get_full_name [get_property $pin instance]] 1
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $paths [format "%.1f %d %s %s" [get_property $end slack] [expr {max(0, [dict size $cells] - 2)}] \
      $start $finish]
  }
  close $paths
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold_paths.rpt

  # cells, area and threshold voltages; taps and fill left out
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  }
  # utilization of the rows, which leave out macros and, at the top, the tile rows
  set core [$block getCoreArea]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts $out "cells $cells"
  puts $out "flops $flops"
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "row_area_um2 %.1f" $row_area]
  puts $out [format "utilization_pct %.1f" [expr {100 * $area / $row_area}]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]

  # supply pins without a net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        puts "Supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts $out "unconnected_supply_pins $open_supplies"
  # Cells are not on their rows before detailed placement, so the grid is checked alone there.
  set scope [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    set fault [catch {check_power_grid -net $net {*}$scope -error_file $reports/${stage}_grid_$net.rpt}]
    puts $out "grid_fault_$net $fault"
  }

  # macros: placed and fixed, inside the core, on the site grid, overlapping no other
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set illegal 0
  foreach macro $macros {
    set box [$macro getBBox]
    set faults {}
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      lappend faults "status [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    set site [[lindex [$block getRows] 0] getSite]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
      lappend faults "off the site grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] \
          && [$next yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults]} {
      incr illegal
      puts "Illegal macro [$macro getName]: [join $faults {, }]"
    }
  }
  puts $out "macros [llength $macros]"
  puts $out "illegal_macros $illegal"

  # scan enable tree: buffers behind the port and the largest fanout in it
  set buffers 0
  set largest 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts $out "scan_enable_buffers $buffers"
  puts $out "scan_enable_max_fanout $largest"

  # legal placement, from detailed placement on
  if {$stage ne "global_place"} {
    set illegal [catch {check_placement -verbose -report_file_name $reports/${stage}_placement.rpt}]
    puts $out "placement_illegal $illegal"
  }

  # datapath flops against their scripted sites
  set sites_file $::env(RESULTS_DIR)/bit_slices.txt
  if {[file exists $sites_file]} {
    set file [open $sites_file]
    set count 0
    set near 0
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string match #* $line]} continue
      lassign $line name x y
      incr count
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {hypot(double($inst_x) / $dbu - $x, double($inst_y) / $dbu - $y)}]
      if {$distance <= 2.0} { incr near }
    }
    close $file
    puts $out "slice_flops $count"
    puts $out [format "slice_flops_within_2um_pct %.1f" [expr {100.0 * $near / max(1, $count)}]]
  }

  puts $out "end"
  close $out
}
