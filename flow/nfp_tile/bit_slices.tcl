# Datapath registers in bit-ordered columns in the lower third of the tile
# Each 64-bit word of a register in SLICE_REGISTERS gets a column, bit 0 in the lowest row, next to
# the pins. Where the lower third has two rows a bit, two words share a column side by side in the
# first row of each bit and the second row stays free of slice flops: a scan flop blocks M2 over
# its width, and the free rows let horizontal M2 wires cross the column instead of climbing to M4
# (global-route overflow in these columns, run r07). The flops are fixed there before placement;
# their sites go to bit_slices.txt for the later check.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# scan flops of the listed registers, by 64-bit word and bit
set words {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)\[([0-9]+)\]\$_[A-Z0-9_]+$} [string map {\\ {}} $name] -> register bit]} continue
  set rank 0
  foreach pattern $::env(SLICE_REGISTERS) {
    if {[string match $pattern $register]} break
    incr rank
  }
  if {$rank == [llength $::env(SLICE_REGISTERS)]} continue
  set word [list $rank $register [expr {$bit / 64}]]
  dict set words $word [expr {$bit % 64}] $inst
}
foreach word [dict keys $words] {
  if {[dict size [dict get $words $word]] != 64} {
    utl::warn FLW 921 "[lindex $word 1] word [lindex $word 2] has [dict size [dict get $words $word]] flops, not 64: left to the placer"
    dict unset words $word
  }
}
set order [lsort -index 0 -integer [lsort -dictionary [dict keys $words]]]
if {![llength $order]} {
  utl::error FLW 922 "no register of SLICE_REGISTERS found"
}

# rows of the lower third, bottom up
set third [expr {[$core yMin] + [$core dy] / 3}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $third} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
set rows_per_bit [expr {[llength $rows] / 64}]
if {$rows_per_bit < 1} {
  utl::error FLW 923 "the lower third holds [llength $rows] rows, fewer than 64"
}

# columns spread evenly across the core
set columns [expr {([llength $order] + $rows_per_bit - 1) / $rows_per_bit}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set pitch [expr {double([$core dx]) / $columns}]

# stretches of each row taken by taps so far
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free {taken y x width} {
  if {![dict exists $taken $y]} { return 1 }
  foreach stretch [dict get $taken $y] {
    if {[lindex $stretch 0] < $x + $width && [lindex $stretch 1] > $x} { return 0 }
  }
  return 1
}

set sites_file [open $::env(RESULTS_DIR)/bit_slices.txt w]
puts $sites_file "# instance x_um y_um: lower left corner of each datapath flop's scripted site"
set index 0
foreach word $order {
  set column [expr {$index / $rows_per_bit}]
  set phase [expr {$index % $rows_per_bit}]
  set center [expr {[$core xMin] + ($column + 0.5) * $pitch}]
  foreach {bit inst} [dict get $words $word] {
    set row [lindex $rows [expr {$bit * $rows_per_bit}]]
    set y [[$row getBBox] yMin]
    set origin [[$row getBBox] xMin]
    set width [[$inst getMaster] getWidth]

    # the column's words side by side about its centre, the first word on the left
    set left [expr {$center + ($phase - $rows_per_bit / 2.0) * $width}]
    set x [expr {$origin + int(($left - $origin) / $site_width) * $site_width}]
    while {![free $taken $y $x $width]} {
      incr x $site_width
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $sites_file [format "%s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr index
}
close $sites_file

utl::info FLW 924 "Bit slices: [llength $order] words of 64 bits in $columns columns, $rows_per_bit rows a bit"
