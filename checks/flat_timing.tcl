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

# Input minimums as the hubs deliver them: the earliest data arrival at each tile input pin less
# the early clock arrival at the tile's reference register, the pin that the tile's budgets count
# from (TILE_SDC, the tile's constraints as its flow wrote them for this corner). The least over the
# sixteen tiles of each group is printed beside the tile's minimum budget. Where BUDGET_VERDICT is 1
# (the 1.1 GHz grade, whose budgets differ by corner), a group delivered below its budget fails;
# otherwise the figure is no verdict, and the hold slacks above are what must not be negative.
set budget_verdict [expr {[info exists ::env(BUDGET_VERDICT)] && $::env(BUDGET_VERDICT) eq "1"}]
if {$mode eq "func" || $budget_verdict} {
  if {[catch {open [need TILE_SDC]} sdc_file]} {
    puts "FAIL setup: $sdc_file"
    exit 1
  }
  set sdc_text [read $sdc_file]
  close $sdc_file
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text]]
  set references [lsort -unique [lmap {whole name} $references { set name }]]
  if {[llength $references] != 1} {
    puts "FAIL setup: [llength $references] reference pins in $::env(TILE_SDC), one expected"
    exit 1
  }
  set reference [lindex $references 0]
  foreach group {jb_ drain_addr rst_core_n clk_en} {
    # the tile's minimum budget of the group
    set budget ""
    foreach {whole value port} [regexp -all -inline \
        {set_input_delay ([0-9.]+) -clock \[get_clocks \{clk_core\}\] -min -add_delay[^\n]*\[get_ports \{([^\}]+)\}\]} \
        $sdc_text] {
      if {[string match ${group}* $port] && ($budget eq "" || $value < $budget)} { set budget $value }
    }
    set least ""
    set where ""
    foreach tile $tiles {
      set clock_pin [get_pins "[get_full_name $tile]/$reference"]
      set clock_arrival [get_property $clock_pin arrival_min_rise]
      foreach pin [get_pins -of_objects $tile -filter "direction == input && name =~ ${group}*"] {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_min_$edge]
          if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
          set delivered [expr {$arrival - $clock_arrival}]
          if {$least eq "" || $delivered < $least} {
            set least $delivered
            set where [get_full_name $pin]
          }
        }
      }
    }
    if {$budget eq "" || $least eq ""} {
      puts "FAIL input minimum $group: budget '$budget' in $::env(TILE_SDC), delivered minimum '$least'"
      incr failures
    } elseif {$budget_verdict} {
      verdict "flat $mode $corner $group delivered input minimum" $least ">= tile budget $budget ps, at $where" \
        [expr {$least >= $budget}]
    } else {
      puts [format "INFO flat %s %s %s delivered input minimum: %.1f ps, tile budget %s ps, at %s" \
        $mode $corner $group $least $budget $where]
    }
  }
}

puts "flat timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
