# Own check: every signal and clock net that the ECO does not change has the
# same metal in the ECO's database (ECO_DB) as in the frozen top's
# (FROZEN_DB): for each layer and track the spans that its segments cover,
# and its vias, patch rectangles and terms (wire_geometry in
# eco/wires.tcl), so that a wire written in other segments over the same
# spans counts as the same. Nets whose encoding differs with the same metal
# are counted apart. The ECO's nets are those on a pin of one of its cells
# (instance names starting with ECO_PREFIX); each must be routed. A net of
# the frozen top that the ECO's database lacks fails, and so does a net that
# only the ECO's database has outside its own. Supply nets (special wiring)
# are not compared here. The run ends with code 1 on any difference.
source eco/wires.tcl

proc routed_nets {block skip} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    dict set nets [$net getName] [list [wire_geometry $net] [wire_ops $net]]
  }
  return $nets
}

set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco_block [[$eco_db getChip] getBlock]
set eco [eco_nets $eco_block $::env(ECO_PREFIX)]
if {[dict size $eco] == 0} {
  puts "check_wires: FAIL no cell named $::env(ECO_PREFIX)* in $::env(ECO_DB)"
  exit 1
}
set unrouted {}
foreach {name net} $eco {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set after [routed_nets $eco_block $eco]
odb::dbDatabase_destroy $eco_db

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set before [routed_nets [[$frozen_db getChip] getBlock] $eco]
odb::dbDatabase_destroy $frozen_db

set differs {}
set encoded {}
set missing {}
set compared 0
set wired 0
foreach {name wire} $before {
  if {![dict exists $after $name]} {
    lappend missing $name
    continue
  }
  incr compared
  lassign $wire geometry ops
  if {[llength $ops] > 0} {
    incr wired
  }
  lassign [dict get $after $name] after_geometry after_ops
  if {$after_geometry ne $geometry} {
    lappend differs $name
  } elseif {$after_ops ne $ops} {
    lappend encoded $name
  }
}
set added {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    lappend added $name
  }
}

puts "check_wires: [dict size $eco] ECO nets, [llength $unrouted] of them without wires"
puts "check_wires: $compared other nets compared ($wired with wires), [llength $differs] differ in metal,\
  [llength $encoded] more are written in other segments over the same metal,\
  [llength $missing] missing from the ECO's database, [llength $added] only in it"
foreach name [lrange $encoded 0 9] {
  puts "check_wires: net $name has the same metal in other segments"
}
foreach {label names} [list "differs from the frozen top" $differs "is missing" $missing \
    "is only in the ECO's database" $added "is an ECO net without wires" $unrouted] {
  foreach name [lrange $names 0 19] {
    puts "check_wires: net $name $label"
  }
  if {[llength $names] > 20} {
    puts "check_wires: ... and [expr {[llength $names] - 20}] more that $label"
  }
}
if {[llength $differs] + [llength $missing] + [llength $added] + [llength $unrouted] > 0 || $compared == 0} {
  puts "check_wires: FAIL"
  exit 1
}
puts "check_wires: PASS"
