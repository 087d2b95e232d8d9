# Clock skew of one level at one corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# the specification's bound on port registers around the mean arrival (ps)
set limit 30.0

set level [need LEVEL]
set corner [need CORNER]
set_thread_count [need THREADS]
puts "INFO skew $level $corner: [need VIEWS]"
if {![need CLOCK_TREE]} {
  puts "FAIL skew $level $corner: the views have no clock tree, so there is no skew to measure"
  exit 1
}

foreach lib [need LIB_FILES] {
  read_liberty $lib
}
read_verilog [need NETLIST]
link_design $level
set clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]
read_spef [need SPEF]

# Clock pin of each rising-edge register, clock gates and macros aside, and its arrival midway
# between the early and the late one.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} { set gate 1 }
    }
    if {$gate} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    dict set found [get_full_name $cell] [expr {($late + $early) / 2.0}]
  }
  return $found
}

# registers on port paths: fed by an input or feeding an output
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {![get_property $pin is_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}

# clock pins of the macros (tiles and SRAMs at the top), by master
set macro_times {}
foreach cell [get_cells *] {
  set master [get_property [get_property $cell liberty_cell] name]
  if {[string match *_ASAP7_* $master]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    dict lappend macro_times $master [expr {($late + $early) / 2.0}]
  }
}
dict for {master times} $macro_times {
  puts [format "INFO skew %s %s: %d clock pins of %s, arrival %.1f to %.1f ps" $level $corner \
    [llength $times] $master [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text { report_clock_skew -clock $clock -digits 1 }
  if {![regexp {([-0-9.]+)\s+setup skew} $text -> skew]} {
    puts "FAIL skew $level $corner $name: no skew in the timer's report"
    puts $text
    incr failures
    continue
  }
  puts [format "INFO skew %s %s %s: timer's setup skew %.1f ps (clock gates included)" $level $corner $name $skew]

  set all [arrivals $clock]
  if {[dict size $all] == 0} {
    puts "FAIL skew $level $corner $name: no register clock arrivals"
    incr failures
    continue
  }
  set times [dict values $all]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "INFO skew %s %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $level $corner $name \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

  set worst 0.0
  set worst_register ""
  set count 0
  dict for {register time} $all {
    if {![dict exists $port_registers $register]} continue
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_register $register
    }
  }
  if {$count == 0} {
    puts "INFO skew $level $corner $name: no registers on port paths"
    continue
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s skew %s %s %s: port registers within %.1f ps of the mean (limit %.0f), %d registers, worst %s" \
    $verdict $level $corner $name $worst $limit $count $worst_register]
}

puts "clock skew $level $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
