# Flat timing of the top with every tile as its netlist, one mode and corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set failures 0
proc verdict {name value limit passed} {
  global failures
  if {$value eq ""} {
    puts "FAIL $name: no path found (limit $limit)"
    incr failures
  } elseif {$passed} {
    puts [format "PASS %s: %.1f ps (limit %s)" $name $value $limit]
  } else {
    puts [format "FAIL %s: %.1f ps (limit %s)" $name $value $limit]
    incr failures
  }
}

set mode [need MODE]
set corner [need CORNER]
set_thread_count [need THREADS]
puts "INFO flat $mode $corner: [need VIEWS]"

# design: the top's netlist, each tile instance bound to the tile's netlist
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

# constraints, then parasitics, so that the loads are timed with the wires
set clock_tree_built [need CLOCK_TREE]
read_sdc [need SDC]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef [need TOP_SPEF]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need TILE_SPEF]
}

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict "flat $mode $corner setup worst slack" $setup ">= 0" [expr {$setup ne "" && $setup >= 0}]
verdict "flat $mode $corner hold worst slack" $hold ">= 0" [expr {$hold ne "" && $hold >= 0}]
puts [format "INFO flat %s %s setup total negative slack: %.1f ps" $mode $corner [total_negative_slack -max]]

# Paths across the tile boundary, through any copy. The scan chain pins are left to the shift mode's
# totals above.
set paths_file [file join [need REPORT_DIR] paths_${mode}_${corner}.rpt]
file delete $paths_file
foreach prefix {jb_ cand_ drain_} {
  set pins [get_pins -of_objects $tiles -filter "name =~ ${prefix}*"]
  if {[llength $pins] == 0} {
    puts "FAIL setup: no tile pins named ${prefix}*"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    set slack ""
    set ends ""
    if {$path ne ""} {
      set slack [get_property $path slack]
      set ends ", [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    verdict "flat $mode $corner ${prefix} boundary $check slack" $slack ">= 0$ends" \
      [expr {$slack ne "" && $slack >= 0}]
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 >> $paths_file
  }
}

puts "flat timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
