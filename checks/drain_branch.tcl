# Clock arrival behind the drain's clock gate against the mean register arrival, one corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need LEVEL]
set corner [need CORNER]
set derates [need DERATES]
if {$derates ni {on off}} {
  puts "FAIL setup: DERATES is '$derates', on or off expected"
  exit 1
}
set label "$level $corner derates $derates"
set_thread_count [need THREADS]

read_db [need DATABASE]
foreach lib [need LIB_FILES] {
  read_liberty $lib
}

# Parasitics, then the constraints with the tree built, then the parasitics again, so that the
# loads that the constraints set are timed with the wires.
read_spef [need SPEF]
set clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {$derates eq "off"} {
  unset_timing_derate
}
puts "INFO drain $label: $::env(DATABASE), $::env(SPEF), constraints $::env(SDC)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc mid {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} { return "" }
  return [expr {($late + $early) / 2.0}]
}

proc place_of {cell} {
  global dbu
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc wire_um {net} {
  global dbu
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $dbu}]
}

proc figures {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %.1f, max %.1f, mean %.1f ps" [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean]
}

set failures 0

# port reference: the constraints' mean and the register that they take for it
if {[info commands mean_clock_arrival] eq "" || [info commands at_mean_arrival] eq ""} {
  puts "FAIL setup: the constraints define no mean clock arrival"
  exit 1
}
set mean [mean_clock_arrival clk_core]
set reference [lindex [at_mean_arrival clk_core] end]
if {[catch {get_full_name $reference}] || [mid $reference] eq ""} {
  puts "FAIL drain $label: no reference register for clk_core (at_mean_arrival gave '$reference')"
  exit 1
}
set reference_late [get_property $reference arrival_max_rise]
set reference_early [get_property $reference arrival_min_rise]

# The same mean over the rising-edge registers, macros and clock gates aside, as a check on what
# the mean stands for.
set register_clocks {}
set times {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
  set time [mid $pin]
  if {$time eq ""} continue
  dict set register_clocks [get_full_name $pin] 1
  lappend times $time
}
set own_mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
puts [format "INFO drain %s: mean clk_core register arrival %.1f ps (%.1f ps over %d registers here)" \
  $label $mean $own_mean [llength $times]]
if {abs($own_mean - $mean) > 1.0} {
  puts "FAIL drain $label: the constraints' mean and the mean over the registers differ by more than 1 ps"
  incr failures
}
puts [format "INFO drain %s: port reference %s, early %.1f, late %.1f ps" $label [get_full_name $reference] \
  $reference_early $reference_late]

# the gate
set gate [get_cells -quiet [need GATE]]
if {[llength $gate] != 1 || ![get_property [get_lib_cells -of_objects $gate] is_clock_gate]} {
  puts "FAIL setup: $::env(GATE) is not one clock gate"
  exit 1
}
set gate_clock [get_pins -of_objects $gate -filter "is_clock"]
set gate_output [get_pins -of_objects $gate -filter "direction == output"]

# from the gate up to the clock port
set chain {}
set above 0
set pin $gate_clock
while {1} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1} {
      set chain [linsert $chain 0 "port [get_full_name $port]"]
      break
    }
    puts "FAIL drain $label: no driver found above [get_full_name $pin]"
    exit 1
  }
  set cell [$driver instance]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  set step [format "%s %s at %s, %.1f um of wire to %d loads" [get_full_name $cell] [get_property $cell ref_name] \
    [place_of $cell] [wire_um $net] $fanout]
  set chain [linsert $chain 0 $step]
  incr above
  set lib_cell [get_lib_cells -of_objects $cell]
  if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} break
  set pin [get_pins -of_objects $cell -filter "direction == input"]
}
puts [format "INFO drain %s: gate %s at %s, clock pin arrival %.1f ps, %d cells above it" $label \
  [get_full_name $gate] [place_of $gate] [mid $gate_clock] $above]
foreach step $chain {
  puts "INFO drain $label: tree above the gate: $step"
}

# the branch below the gate: buffers by level, nested gates, registers
set branch_registers {}
set buffers 0
set gates 0
set depth 0
set wire 0.0
set others {}
set nets [list [get_nets -of_objects $gate_output]]
while {[llength $nets]} {
  incr depth
  set next {}
  foreach net $nets {
    set wire [expr {$wire + [wire_um $net]}]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] \
          || [get_property $lib_cell is_clock_gate]} {
        if {[get_property $lib_cell is_clock_gate]} { incr gates } else { incr buffers }
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[dict exists $register_clocks [get_full_name $load]]} {
        lappend branch_registers $load
      } else {
        lappend others [get_full_name $load]
      }
    }
  }
  set nets $next
}
set unit [need UNIT]
set captures {}
foreach pin $branch_registers {
  if {[string match "$unit.*" [get_full_name [$pin instance]]]} { lappend captures $pin }
}
puts [format "INFO drain %s: branch below the gate: %d buffers, %d gates, %d levels, %.1f um of wire, %d registers (%d in %s), %d other loads" \
  $label $buffers $gates [expr {$depth - 1}] $wire [llength $branch_registers] [llength $captures] $unit [llength $others]]
foreach load $others {
  puts "INFO drain $label: other load on the branch: $load"
}
if {![llength $captures]} {
  puts "FAIL drain $label: no $unit register behind [get_full_name $gate]"
  exit 1
}

# spread of the capture registers
set xs {}
set ys {}
foreach pin $captures {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}
puts [format "INFO drain %s: capture registers from x %.1f to %.1f um, y %.1f to %.1f um" $label \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# figures: against the mean (midway arrivals), early capture against the late reference (the setup
# view of a port budget), and the delay below the gate
set to_mean {}
set to_reference {}
set below {}
set gate_time [mid $gate_clock]
set worst ""
foreach pin $captures {
  set time [mid $pin]
  lappend to_mean [expr {$time - $mean}]
  lappend to_reference [expr {[get_property $pin arrival_min_rise] - $reference_late}]
  lappend below [expr {$time - $gate_time}]
  if {$worst eq "" || $time < [mid $worst]} { set worst $pin }
}
puts "FIGURE drain $label: capture arrival less the mean, [figures $to_mean], [llength $captures] registers"
puts "FIGURE drain $label: early capture arrival less the late reference arrival, [figures $to_reference]"
puts "FIGURE drain $label: delay from the gate's clock pin to the registers, [figures $below]"
puts [format "INFO drain %s: earliest capture register %s, %.1f ps" $label [get_full_name $worst] [mid $worst]]

# the capture registers of the port, if one is named
if {[info exists ::env(PORT)] && $::env(PORT) ne ""} {
  set port_registers {}
  foreach pin [get_fanout -from [get_ports $::env(PORT)] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  set port_mean {}
  set port_reference {}
  foreach pin $captures {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    lappend port_mean [expr {[mid $pin] - $mean}]
    lappend port_reference [expr {[get_property $pin arrival_min_rise] - $reference_late}]
  }
  if {![llength $port_mean]} {
    puts "FAIL drain $label: no capture register behind the gate takes $::env(PORT)"
    incr failures
  } else {
    puts "FIGURE drain $label: $::env(PORT) registers behind the gate, [llength $port_mean], arrival less the mean [figures $port_mean]"
    puts "FIGURE drain $label: $::env(PORT) registers, early arrival less the late reference, [figures $port_reference]"
  }
}

puts "drain branch $label: $failures failed"
exit [expr {$failures ? 1 : 0}]
