# Timing from scan_en in a routed top's shift mode, one corner: the worst setup or hold path into
# each kind of end (scan flops, clock gates, tile pins) and the worst path in full

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set check [need CHECK]
if {$check ni {setup hold}} {
  puts "FAIL setup: CHECK is $check, not setup or hold"
  exit 1
}
set label "[need LEVEL] [need CORNER] $check"
set_thread_count [need THREADS]
read_db [need DATABASE]
foreach lib [need LIB_FILES] {
  read_liberty $lib
}
read_spef [need SPEF]
set clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
  puts "FAIL scan_en $label: no port scan_en"
  exit 1
}

# one path to every end
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "FAIL scan_en $label: no timed path from scan_en"
  exit 1
}

# worst end of each kind
set worst [dict create]
set count [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set cell [get_property [get_property $end instance] ref_name]
  if {[string match nfp_tile $cell]} {
    set kind tile
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
    set kind flop
  } else {
    set kind other
  }
  dict incr count $kind
  if {![dict exists $worst $kind] || [get_property $path slack] < [get_property [dict get $worst $kind] slack]} {
    dict set worst $kind $path
  }
}

set overall ""
foreach kind [lsort [dict keys $worst]] {
  set path [dict get $worst $kind]
  if {$overall eq "" || [get_property $path slack] < [get_property $overall slack]} { set overall $path }
  puts [format "INFO scan_en %s: %d ends of kind %s, worst %.1f ps at %s" $label [dict get $count $kind] $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "FIGURE scan_en %s: %.1f ps at %s over %d ends" $label [get_property $overall slack] \
  [get_full_name [get_property $overall endpoint]] [llength $paths]]
report_checks -from $port -to [get_property $overall endpoint] -path_delay $path_delay -format full -digits 1 \
  -fields {fanout cap slew}
if {[get_property $overall slack] < 0} {
  puts [format "FAIL scan_en %s: worst slack %.1f ps" $label [get_property $overall slack]]
  exit 1
}
exit 0
