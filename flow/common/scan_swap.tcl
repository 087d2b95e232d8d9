# Scan flops in place of plain ones
# The kit's scan flop has the pins of the plain one plus SE and SI, which odb's swapMaster refuses, so
# each flop is made anew under its own name with the same connections. SI stays open until the
# chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name {SDFH} scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin $scan_name for [$inst getName]"
  }

  # connections of the plain flop
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  # the scan flop under the same name
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}

# Exceptions that name the old flops went with them: read the constraints again for the new ones.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 903 "Scan swap: $swapped flops"
