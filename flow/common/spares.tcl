# Spare cells for metal-only changes, placed in groups among the units that a late fix would touch
read_db $::env(DATABASE_IN)
source $::env(SPARE_GROUPS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# every group holds the same kit: kind, cell, count
set kit {
  inv    INVx2_ASAP7_75t_L    2
  buf    BUFx2_ASAP7_75t_L    2
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  2
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  xor2   XOR2x1_ASAP7_75t_L   1
  flop   SDFHx1_ASAP7_75t_L   2
  tiehi  TIEHIx1_ASAP7_75t_L  1
}

# cells by unit, with their centres, before any spare is added
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  dict lappend members [lindex [split $name .] 0] [list $name $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# cells whose names start with a prefix, or with only the unit's own registers
proc unit_cells {prefix {own 0}} {
  global members
  set top [lindex [split $prefix .] 0]
  if {![dict exists $members $top]} {
    utl::error FLW 930 "no cell of unit $prefix"
  }
  set cells [lmap cell [dict get $members $top] {
    set name [lindex $cell 0]
    if {[string first $prefix $name] != 0} continue
    if {$own && [string first . [string range $name [string length $prefix] end]] >= 0} continue
    set cell
  }]
  if {![llength $cells]} {
    utl::error FLW 930 "no cell of unit $prefix"
  }
  return $cells
}

# The spare flops take the clock net that most of the unit's registers have before the tree, so
# that a register added by an ECO is balanced with its neighbours without rewiring the tree.
proc unit_clock {cells} {
  set counts [dict create]
  foreach cell $cells {
    set inst [lindex $cell 1]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr counts [[$pin getNet] getName]
  }
  if {![dict size $counts]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# anchor between two datapath columns, halfway up the rows that the bit slices hold
proc column_gap {fraction} {
  set columns {}
  foreach line [split [read [open $::env(BIT_SLICES)]] \n] {
    if {[string match #* $line] || [llength $line] != 3} continue
    lappend columns [expr {round([lindex $line 1] * 1000)}]
  }
  set columns [lsort -integer -unique $columns]
  set gaps {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {$right - $left > 2000} { lappend gaps [expr {($left + $right) / 2}] }
  }
  global core
  set y [expr {[$core yMin] + [$core dy] / 6}]
  return [list [lindex $gaps [expr {int($fraction * [llength $gaps])}]] $y]
}

# groups: name, anchor kind and its argument
set added {}
foreach {group kind argument} $spare_groups {
  if {$kind in {unit own}} {
    set cells [unit_cells $argument [expr {$kind eq "own"}]]
    set x [median [lmap cell $cells { lindex $cell 2 }]]
    set y [median [lmap cell $cells { lindex $cell 3 }]]
    set clock [unit_clock $cells]
  } else {
    lassign [column_gap $argument] x y
    set clock [unit_clock [unit_cells $spare_gap_clock_unit]]
  }
  if {$clock eq ""} {
    utl::error FLW 931 "spare group $group: no register clock near it"
  }

  # one tie-low cell holds every spare input of the group at 0
  set low [odb::dbNet_create $block spare_${group}_low]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tielo_0]
  [$tie findITerm L] connect $low
  set cells_of_group [list $tie]

  foreach {name master count} $kit {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${name}_$index]
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        if {$name eq "flop" && [[$pin getMTerm] getName] eq "CLK"} {
          $pin connect [$block findNet $clock]
        } else {
          $pin connect $low
        }
      }
      lappend cells_of_group $inst
    }
  }

  foreach inst $cells_of_group {
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    # The flops stay free: a dont-touch register stops the tree builder.
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  lappend added {*}$cells_of_group
  utl::info FLW 932 [format "spare group %s: %d cells at (%.2f, %.2f) um, flops on %s" $group \
    [llength $cells_of_group] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}

# Only the spares move into free sites near their anchors: every other cell is held where the
# placement left it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

utl::info FLW 933 "[llength $added] spare cells in [expr {[llength $spare_groups] / 3}] groups"
write_db $::env(DATABASE_OUT)
