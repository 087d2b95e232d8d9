# Metal-only ECO on a routed database: the patch rewires spare cells, and only the nets whose pins
# changed are routed again
read_db $::env(BASE_DATABASE)
source $::env(PATCH)

set block [ord::get_db_block]

# connections that a hand-written patch expects, so that it never lands on another layout
if {[info exists eco_expected]} {
  foreach expected $eco_expected {
    lassign $expected instance pin name
    set inst [$block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      utl::error FLW 944 "ECO: $instance/$pin is not on $name, so the patch is not for this database"
    }
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# rewiring: every pin that the patch names leaves its net and joins the patch's net
set touched {}
set emptied {}
foreach connection $eco_connections {
  lassign $connection instance pin name
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "ECO: no instance $instance"
  }
  if {$instance ni $eco_rewired && ![string match spare_* $instance]} {
    utl::error FLW 941 "ECO: $instance is neither a spare cell nor a buffer ahead of a changed register"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 942 "ECO: no pin $pin on $instance"
  }
  # spares are dont-touch until the ECO takes them
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched $net
}

# A net that lost a pin loses its wire and is routed again. One that only gained pins keeps its
# wire, and the router joins the new pins to it. Both stay on the ECO's layers.
set touched [lsort -unique $touched]
foreach net [lsort -unique $emptied] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A net that keeps a wire lying within the ECO's layers is held to them as well; one whose wire
# runs higher keeps its whole range, since a narrower one would have it routed anew.
set top [string range [lindex [split $::env(ECO_LAYERS) -] end] 1 end]
set held {}
foreach net $touched {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || ([dict exists $eco_net_layers $name]
      && [dict get $eco_net_layers $name] <= $top)} {
    lappend held $name
  }
}
source $::env(TOOL_HOOKS)/eco_net_layers.tcl
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

utl::info FLW 943 "ECO: [llength $eco_connections] connections, [llength $touched] nets routed again"
set stream [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach net $touched {
  puts $stream [$net getName]
}
close $stream
write_db $::env(ECO_DATABASE)
