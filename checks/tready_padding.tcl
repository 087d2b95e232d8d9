# Hold cells on m_axis_tready's paths into the drain, one corner: how many the repairs put there and
# how much delay they add to the worst hold path, beside the port's setup and hold slack
# (specification, Speed grades, Tile hold recovery)

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set label "[need LEVEL] [need CORNER]"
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

set port [get_ports -quiet [need PORT]]
if {[llength $port] != 1} {
  puts "FAIL setup: no port $::env(PORT)"
  exit 1
}

# every hold path from the port, one per endpoint
set paths [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "FAIL tready $label: no hold path from $::env(PORT)"
  exit 1
}
set cells {}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_property $pin instance]]
    if {[string match hold* $name]} { dict set cells $name 1 }
  }
}
# delay of the hold cells on the worst path: arrival at each hold cell's output less that at its input
set padding 0.0
set previous ""
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {![get_property $pin is_port] && [string match hold* [get_full_name [get_property $pin instance]]] \
      && [get_property $pin direction] eq "output" && $previous ne ""} {
    set padding [expr {$padding + $arrival - $previous}]
  }
  set previous $arrival
}
set setup [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
puts [format "INFO tready %s: %d hold paths, %d hold cells on them; worst hold %.1f ps to %s with %.1f ps of hold cells; worst setup %.1f ps to %s" \
  $label [llength $paths] [dict size $cells] [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]] $padding [get_property $setup slack] \
  [get_full_name [get_property $setup endpoint]]]
exit 0
