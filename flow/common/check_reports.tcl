# Holds a placed level to its reports: usage tclsh check_reports.tcl LEVEL_BUILD_DIR global_place|place
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, or a report that is missing or cut short.
lassign $argv level_dir stage
set report [dict get {global_place global_place/reports/global_place.rpt place place/reports/detail_place.rpt} $stage]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

# constraints as first read, in the floorplan stage
set log $level_dir/floorplan/logs/1_synth.log
if {![file exists $log]} {
  fail "missing $log"
} else {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {read_sdc } $text]} {
    fail "$log shows no read_sdc"
  }
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing)} $line]} {
      fail "constraint matches nothing: $line"
    }
  }
}

# figures of the stage
set figures {}
if {![file exists $level_dir/$report]} {
  fail "missing $level_dir/$report"
} else {
  set file [open $level_dir/$report]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {$line eq "end"} {
      dict set figures end 1
    } elseif {[llength $line] == 2} {
      dict set figures {*}$line
    } else {
      fail "unparsed line in $report: $line"
    }
  }
  close $file
  if {![dict exists $figures end]} {
    fail "$report ends early"
  }
}

# required figures and their limits
set required {
  unconstrained_endpoints 0
  illegal_macros 0
  unconnected_supply_pins 0
  grid_fault_VDD 0
  grid_fault_VSS 0
}
if {$stage eq "place"} {
  lappend required placement_illegal 0
}
foreach {name limit} $required {
  if {![dict exists $figures $name]} {
    fail "$report lacks $name"
  } elseif {![string is double -strict [dict get $figures $name]]} {
    fail "$name is not a number: [dict get $figures $name]"
  } elseif {[dict get $figures $name] > $limit} {
    fail "$name is [dict get $figures $name], at most $limit"
  }
}

# the rest for the record
foreach name {setup_wns_ps setup_tns_ps hold_wns_ps cells utilization_pct slvt_pct scan_enable_buffers
              slice_flops_within_2um_pct} {
  if {[dict exists $figures $name]} {
    puts "$name [dict get $figures $name]"
  }
}

if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL $text"
  }
  exit 1
}
puts "PASS [file tail $level_dir] $stage"
