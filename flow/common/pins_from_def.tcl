# Pins of a speed grade: every signal pin of the level takes the shape and place that it has in the
# 1.0 GHz grade's routed DEF (BASE_DEF), so the grade is a drop-in with the same pins. A pin that the
# DEF lacks, or one that it places at an orientation other than N, stops the floorplan. The pins are
# fixed, so that the pin placer after the first placement leaves them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $::env(BASE_DEF)]
set text [read $file]
close $file
set units [lindex [regexp -inline {UNITS DISTANCE MICRONS ([0-9]+) ;} $text] 1]
if {$units != [$block getDefUnits]} {
  utl::error FLW 961 "BASE_DEF has $units units a micron, the database [$block getDefUnits]"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  utl::error FLW 962 "BASE_DEF $::env(BASE_DEF) has no PINS section"
}
set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;}
set shapes [dict create]
foreach {-> name layer x1 y1 x2 y2 x y orient} [regexp -all -inline $pattern [string range $text $start $end]] {
  if {$orient ne "N"} {
    utl::error FLW 963 "pin $name is placed at orientation $orient in BASE_DEF"
  }
  dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    utl::error FLW 964 "pin $name is not a placed signal pin of BASE_DEF"
  }
  lassign [dict get $shapes $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $shapes]} {
  utl::error FLW 965 "placed $placed pins, BASE_DEF has [dict size $shapes] signal pins"
}
utl::info FLW 966 "$placed pins placed as in $::env(BASE_DEF)"
