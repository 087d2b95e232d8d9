# Standard-cell power of the flat top at TT in the workload's busy and idle windows

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set_thread_count [need THREADS]
puts "INFO power: [need VIEWS]"

foreach lib [need LIB_FILES] {
  read_liberty $lib
}
read_verilog [need TILE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design nfp_top

set tiles [get_cells -filter "ref_name == nfp_tile" *]
if {[llength $tiles] != 16} {
  puts "FAIL setup: [llength $tiles] tile instances linked, 16 expected"
  exit 1
}
set clock_tree_built [need CLOCK_TREE]
read_sdc [need SDC]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef [need TOP_SPEF]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need TILE_SPEF]
}

# Standard-cell power in mW: the total less the SRAM macros and pads.
proc cell_power {window file} {
  read_vcd -scope [need SCOPE] -nets $file
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL $window: activity annotation report not understood"
    puts $annotation
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "INFO %s window: activity from %s on %d pins, %.1f%% of them" $window $file $annotated $share]
  if {$share < 90.0} {
    puts [format "FAIL %s window: only %.1f%% of the pins have activity (limit 90%%)" $window $share]
    exit 1
  }

  with_output_to_variable text { report_power -digits 6 }
  set values {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts "FAIL $window: no $group line in the power report"
      puts $text
      exit 1
    }
    dict set values $group [expr {$total * 1e3}]
  }
  set cells [expr {[dict get $values Total] - [dict get $values Macro] - [dict get $values Pad]}]
  puts [format "FIGURE %s_power_mw %.4f (standard cells; sequential %.4f, combinational %.4f, clock %.4f, SRAMs %.4f left out)" \
    $window $cells [dict get $values Sequential] [dict get $values Combinational] [dict get $values Clock] \
    [dict get $values Macro]]
  return $cells
}

set busy [cell_power busy [need BUSY_VCD]]
set idle [cell_power idle [need IDLE_VCD]]
if {$busy <= 0} {
  puts "FAIL busy power is $busy mW"
  exit 1
}
set ratio [expr {100.0 * $idle / $busy}]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio <= 15.0} {
  puts [format "PASS idle power: %.2f%% of the workload's standard-cell power (limit 15%%)" $ratio]
  exit 0
}
puts [format "FAIL idle power: %.2f%% of the workload's standard-cell power (limit 15%%)" $ratio]
exit 1
