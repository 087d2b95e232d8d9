# One mode of the constraints for each corner, in one session (specification, Speed grades, Tile
# hold recovery)
# The grade tile's input minimums differ by corner, and set_input_delay takes no corner, so each
# corner is a scene with a mode of its own: the slow libraries with the constraints of SS, the
# typical ones with TT and the fast ones with FF. Repair then judges each corner against its own
# figures. The stage reads the slow libraries alone (the level's stages from the tree on run with
# CORNERS empty) and the constraints as the stock flow loaded them, which name no register: the
# stage's constraints file only sources the level's constraints, before the tree is declared built.
#
# Sign-off reads the constraints in one session a corner, where at_mean_arrival picks the register
# nearest the mean clock arrival of that corner. With three corners in one session it would rank
# the registers over all three, so the reference is picked here for each corner alone, by the same
# rule (the least distance from the corner's mean, ties by name), and handed to the constraints in
# TILE_REFERENCE_PIN.

proc corner_modes_fail {message} {
  utl::error FLW 980 "corner modes: $message"
}

# corner name, sign-off's name, libraries
set ::corner_modes {slow SS CORNER_LIBS_SS typ TT CORNER_LIBS_TT fast FF CORNER_LIBS_FF}

# the register that at_mean_arrival would name with this scene alone: the constraints helper's
# clock arrivals at the registers, by scene, and its ranking (distance from the mean, then name)
proc corner_reference {clock scene} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $scene]} {
    corner_modes_fail "no register clock arrivals for scene $scene (scenes [dict keys $found])"
  }
  set pins [dict get $found $scene]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# stage: cts (clock wires estimated on M5, as the tree was built) or any later stage
proc corner_modes {stage} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    corner_modes_fail "the stage defined corners ($::env(CORNERS)); it must read the slow libraries alone"
  }
  # libraries of the other corners, read while the session has one scene
  foreach {scene corner libs} $::corner_modes {
    if {$corner eq "SS"} continue
    foreach lib $::env($libs) { read_liberty $lib }
  }
  set by_corner {}
  foreach lib [get_libs *] {
    set file [file tail [get_property $lib filename]]
    foreach corner {SS TT FF} {
      if {[string match *_${corner}_* $file]} { dict lappend by_corner $corner [get_name $lib] }
    }
  }
  foreach {scene corner libs} $::corner_modes {
    if {![dict exists $by_corner $corner] || [llength [dict get $by_corner $corner]] != [llength $::env($libs)]} {
      corner_modes_fail "libraries of $corner: [expr {[dict exists $by_corner $corner] ? [dict get $by_corner $corner] : {none}}]"
    }
  }
  # scenes and modes; the first set_mode replaces the stage's mode, whose constraints name no register
  foreach {scene corner libs} $::corner_modes {
    set_mode $corner
    define_scene $scene -mode $corner -liberty [dict get $by_corner $corner]
  }
  if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # wire estimates for every scene
  source $::env(SET_RC_TCL)
  if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
  }
  # constraints of each corner: first with the bare clock, to time the tree, then against the
  # reference register that the corner alone gives
  set ::clock_tree_built 0
  foreach {scene corner libs} $::corner_modes {
    set_mode $corner
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(TILE_REFERENCE_PIN) ""
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  set ::clock_tree_built 1
  set references {}
  foreach {scene corner libs} $::corner_modes {
    set_mode $corner
    dict set references $corner [corner_reference clk_core $scene]
  }
  foreach {scene corner libs} $::corner_modes {
    set_mode $corner
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(TILE_REFERENCE_PIN) [dict get $references $corner]
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    utl::info FLW 981 "mode $corner on scene $scene, input budgets from [dict get $references $corner]"
  }
  # reports name the scenes as corners
  set ::env(CORNERS) [lmap {scene corner libs} $::corner_modes { set scene }]
  set_mode SS
}

# each mode's constraints as written, for the flat check (the stage's own file holds one mode)
proc write_corner_constraints {prefix} {
  foreach {scene corner libs} $::corner_modes {
    write_sdc -mode $corner ${prefix}_$corner.sdc
  }
}
