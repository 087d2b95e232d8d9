# Worst setup path of each path class on a placed database, one corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need LEVEL]
set corner [need CORNER]
set_thread_count [need THREADS]

read_db [need DATABASE]
foreach lib [need LIB_FILES] {
  read_liberty $lib
}
read_sdc [need SDC]

# wires estimated from the placement as the flow's placement reports estimate them
source [need PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
set tiles [get_cells -quiet -filter "ref_name == nfp_tile" *]
set expected [expr {$design eq "nfp_top" ? 16 : 0}]
if {[llength $tiles] != $expected} {
  puts "FAIL setup: [llength $tiles] tile instances in $design, $expected expected"
  exit 1
}
puts "INFO classes $level $corner: $::env(DATABASE), constraints $::env(SDC), parasitics estimated from placement"

# Ports and tile pins are grouped by bus, and the stream handshakes stand apart from their buses.
proc pin_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  foreach pattern {s_axis_tready s_axis_* m_axis_tready m_axis_* reg_* jb_* cand_*} {
    if {[string match $pattern $base]} { return $pattern }
  }
  return $base
}

# The unit is the first level of the hierarchy. An instance of a generate array counts with the
# module inside it as one level, and its own units are split out, with their indices merged. A clock
# gate counts with the unit around its wrapper.
proc unit_of {cell} {
  set levels [lrange [split [get_full_name $cell] .] 0 end-1]
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    set levels [lrange $levels 0 end-1]
  }
  if {[llength $levels] == 0} { return "(top level)" }
  if {[regexp {^g_\w+\[[0-9]+\]$} [lindex $levels 0]] && [llength $levels] >= 2} {
    set unit [join [lrange $levels 0 1] .]
    if {[llength $levels] >= 3} {
      append unit . [regsub {\[[0-9]+\]$} [lindex $levels 2] {[*]}]
    }
    return $unit
  }
  return [lindex $levels 0]
}

proc pin_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

# start sets: registers and SRAMs, the tiles, and each group of inputs
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "nfp_tile"} { lappend register_clocks $pin }
}
set starts [list registers $register_clocks]
if {[llength $tiles]} { lappend starts tiles $tiles }
set input_groups {}
foreach port [all_inputs -no_clocks] {
  dict lappend input_groups [pin_group [get_full_name $port]] $port
}
dict for {group ports} $input_groups {
  lappend starts "in $group" $ports
}

# One path to each endpoint from each start set, its worst. The worst of a class is then the worst
# over its endpoints.
set rows {}
dict for {start from} $starts {
  foreach path [find_timing_paths -path_delay max -from $from -group_path_count 10000000 -endpoint_path_count 1] {
    set begin [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      set end_kind port
      set end_class [pin_group [get_full_name $end]]
    } elseif {[get_property [$end instance] ref_name] eq "nfp_tile"} {
      set end_kind tile
      set end_class [pin_group [pin_name $end]]
    } else {
      set end_kind unit
      set end_class [unit_of [$end instance]]
    }
    if {[string match "in *" $start]} {
      set row $start
    } elseif {$end_kind eq "port"} {
      set row "out $end_class"
    } elseif {$start eq "tiles" && $end_kind eq "tile"} {
      set row "tile to tile"
    } elseif {$start eq "tiles"} {
      set row "from tile [pin_group [pin_name $begin]]"
    } elseif {$end_kind eq "tile"} {
      set row "to tile $end_class"
    } else {
      set row "internal $end_class"
    }
    set slack [get_property $path slack]
    if {![dict exists $rows $row]} {
      dict set rows $row [list $slack [get_full_name $begin] [get_full_name $end] 0 0]
    }
    lassign [dict get $rows $row] worst first last count failing
    incr count
    if {$slack < 0} { incr failing }
    if {$slack < $worst} {
      set worst $slack
      set first [get_full_name $begin]
      set last [get_full_name $end]
    }
    dict set rows $row [list $worst $first $last $count $failing]
  }
}

# Every input group must reach an endpoint. A group whose setup paths the constraints take out
# still has hold paths, and stands in the table without a slack.
set failures 0
dict for {group ports} $input_groups {
  if {[dict exists $rows "in $group"]} continue
  set hold [find_timing_paths -path_delay min -from $ports -group_path_count 1]
  if {[llength $hold]} {
    set path [lindex $hold 0]
    dict set rows "in $group" [list "no setup" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] 0 0]
    puts "INFO classes $level $corner: no setup path from the inputs $group, which have hold paths"
  } else {
    puts "FAIL classes $level $corner: no constrained path from the inputs $group"
    incr failures
  }
}

# table: internal classes by unit, then inputs, outputs and the tile crossings
set order {}
foreach prefix {internal in out "to tile" "from tile" "tile to tile"} {
  foreach row [lsort [dict keys $rows]] {
    if {[string match "$prefix *" $row] || $row eq $prefix} {
      if {$row ni $order} { lappend order $row }
    }
  }
}
set width [tcl::mathfunc::max 5 {*}[lmap row $order { string length $row }]]
set table [open [need TABLE] w]
set title "Setup slack by class, $level placed, $corner corner (ps; endpoints and failing endpoints of the class)"
puts $table $title
puts $table "database $::env(DATABASE), constraints $::env(SDC), ideal clocks, wires estimated from placement"
puts $table [format "%-*s %9s %6s %6s  %s" $width class slack ends fail "startpoint -> endpoint"]
set least ""
foreach row $order {
  lassign [dict get $rows $row] worst first last count failing
  if {![string is double $worst]} {
    puts $table [format "%-*s %9s %6s %6s  %s -> %s (hold path)" $width $row $worst - - $first $last]
    continue
  }
  puts $table [format "%-*s %9.1f %6d %6d  %s -> %s" $width $row $worst $count $failing $first $last]
  if {$least eq "" || $worst < $least} { set least $worst }
}
close $table
set file [open $::env(TABLE)]
puts -nonewline [read $file]
close $file

# The classes must cover the design: their worst is the design's.
set design_worst [worst_slack -max]
if {$least eq "" || abs($least - $design_worst) > 0.05} {
  puts [format "FAIL classes %s %s: worst over the classes %s against %.1f ps for the design" $level $corner \
    $least $design_worst]
  incr failures
} else {
  puts [format "INFO classes %s %s: worst over the classes equals the design's, %.1f ps" $level $corner $design_worst]
}

puts "timing classes $level $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
