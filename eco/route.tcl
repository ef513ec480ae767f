# The ECO's detailed route (eco/bist_status.tcl writes its gates, their
# guides and the database): only the nets on the new gates' pins are routed.
# Every other signal and clock net keeps its wires as the frozen top routed
# them. Their wires are marked fixed before the route, so that the router
# neither rips them up nor routes them again, and get their routed type back
# after it; eco/check_wires.tcl compares their metal with the frozen top's. A stop
# of any kind stops the stage: no wire of another net is cleared to let the
# route through.
source flow/top/common.tcl
source eco/wires.tcl
set objects $::env(LEVEL_DIR)/objects
set reports $::env(LEVEL_DIR)/reports
read_db $objects/5_4_patch_try.odb
set block [ord::get_db_block]

set_thread_count $::env(TOP_ROUTE_THREADS)
# layers only: the platform's RC settings need a Liberty, which this session
# does not read
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# The router's first iteration on a routed database takes a routed net's
# pins from its wires' ends within each tile, and stops (DRT-1231) where two
# segments of a net meet on the edge of a tile on a pin of that net whose
# access points all lie in the next tile: it cannot clear such a net when
# the net is fixed. Such segments are joined into one over the same span
# first (join_on_pins, which checks that the metal stays the same).
set eco [eco_nets $block eco_bist_status_]
set fixed {}
set joins 0
set joined 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $eco [$net getName]]} {
    continue
  }
  set count [join_on_pins $net]
  if {$count > 0} {
    incr joins $count
    incr joined
  }
  set_wire_type $net FIXED
  lappend fixed $net
}
puts "eco route: $joins pairs of segments meeting on a pin joined, on $joined nets"
foreach net [dict values $eco] {
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 101 "ECO net [$net getName] still has wires before the route"
  }
}
puts "eco route: [dict size $eco] nets to route, [llength $fixed] nets fixed"

detailed_route -output_drc $reports/5_4_patch_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER)
set violations [detailed_route_num_drvs]

foreach net $fixed {
  set_wire_type $net ROUTED
}
foreach net [dict values $eco] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 102 "ECO net [$net getName] has no wires after the route"
  }
}
write_db $::env(LEVEL_DIR)/5_4_patch.odb

set handle [open $objects/5_4_patch_edit.figures]
set figures [string trim [read $handle]]
close $handle
dict set figures drc $violations
dict set figures fixed_nets [llength $fixed]
dict set figures joins $joins
puts "eco route: $figures"
write_figures $reports/5_4_patch.json $figures
if {$violations > 0} {
  utl::warn FLW 45 "the ECO's route left $violations violations, listed in $reports/5_4_patch_drc.rpt"
}
