# The ECO's detailed route (eco/bist_status.tcl writes its gates, their
# guides and the database): only the nets on the new gates' pins are routed.
# Every other signal and clock net keeps its wires as the frozen top routed
# them. Their wires are marked fixed before the route, so that the router
# neither rips them up nor routes them again, and get their routed type back
# after it; eco/check_wires.tcl compares them with the frozen top's. A stop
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

set eco [eco_nets $block eco_bist_status_]
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $eco [$net getName]]} {
    continue
  }
  set_wire_type $net FIXED
  lappend fixed $net
}
foreach net [dict values $eco] {
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 101 "ECO net [$net getName] still has wires before the route"
  }
}
puts "eco route: [dict size $eco] nets to route, [llength $fixed] nets fixed"

# The router's first iteration on a routed database takes a routed net's
# pins from its wires' ends within each tile, and stops (DRT-1231) when a
# wire ends on a pin inside one tile while every access point of that pin
# lies in the next. With every other net fixed it cannot clear such a net,
# so the pin access analysis is asked for ECO_MIN_ACCESS_POINTS points a pin
# at least, which spreads them along each pin.
detailed_route -output_drc $reports/5_4_patch_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER) -min_access_points $::env(ECO_MIN_ACCESS_POINTS)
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
puts "eco route: $figures"
write_figures $reports/5_4_patch.json $figures
if {$violations > 0} {
  utl::warn FLW 45 "the ECO's route left $violations violations, listed in $reports/5_4_patch_drc.rpt"
}
