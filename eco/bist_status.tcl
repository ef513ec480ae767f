# BIST_STATUS reads a lane whose start is still pending as busy, with done,
# pass and the fail mask at 0, as eco/bist_status.patch does in the RTL. The
# gates below sit in front of the functional D pins of the register record's
# bits 15, 14, 13 and 5:0, on the routed top before fill. Every register here
# has only a QN output, so each source net carries its register's value
# inverted.
source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
top_layers

proc register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "the database lacks register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 91 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc inverted {name} {
  return [pin_net [register $name] QN]
}

# sources
set new_n [inverted control.race_table.request_new_reg]
set kind_n {}
foreach bit {0 1} {
  lappend kind_n [inverted "control.dispatch.request_kind\[$bit\]_reg"]
}
set address_n {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address_n [inverted "control.contexts.take_id\[$bit\]_reg"]
}
set reset [inverted control.contexts.rst_n_reg]
set pending_n {}
foreach lane {0 1 2 3 4 5} {
  lappend pending_n [inverted "control.registers.bist_pending\[$lane\]_reg"]
}

# record bits, each with the net that drove its D pin
set records {}
foreach bit {15 14 13 5 4 3 2 1 0} {
  set flop [register "control.race_table.request_record\[$bit\]_reg"]
  lappend records [list $bit $flop [pin_net $flop D]]
}
set anchor [lindex $records 0 1]
lassign [$anchor getLocation] anchor_x anchor_y

set added {}
proc gate {master name inputs} {
  global block added anchor_x anchor_y
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    utl::error FLW 92 "no master $master"
  }
  set inst [odb::dbInst_create $block $library_master eco_bist_status_$name]
  set output [odb::dbNet_create $block eco_bist_status_${name}_out]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $output
}

foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# address decode: a register read of BIST_STATUS of lane 0 to 5
set address {}
foreach bit {0 1 2 4} {
  dict set address $bit [gate INVx1_ASAP7_75t_L address_$bit [list A [lindex $address_n $bit]]]
}
set read_kind [gate NOR2x1_ASAP7_75t_L read_kind [list A $new_n B [lindex $kind_n 1]]]
set lane_known [gate OR2x2_ASAP7_75t_L lane_known [list A [lindex $address_n 2] B [lindex $address_n 1]]]
set upper [gate AND4x1_ASAP7_75t_L upper [list A [lindex $kind_n 0] B [lindex $address_n 7] \
  C [lindex $address_n 6] D [lindex $address_n 5]]]
set lower [gate AND4x1_ASAP7_75t_L lower [list A [lindex $address_n 3] B [dict get $address 4] \
  C $lane_known D $read_kind]]
set miss [gate NAND2x1_ASAP7_75t_L miss [list A $upper B $lower]]

# pending start of the addressed lane, inverted
set pair {}
foreach lane {0 2 4} {
  lappend pair [gate AO22x1_ASAP7_75t_L pair_$lane [list A1 [dict get $address 0] \
    A2 [lindex $pending_n [expr {$lane + 1}]] B1 [lindex $address_n 0] B2 [lindex $pending_n $lane]]]
}
set quad [gate AO22x1_ASAP7_75t_L quad [list A1 [dict get $address 1] A2 [lindex $pair 1] \
  B1 [lindex $address_n 1] B2 [lindex $pair 0]]]
set idle [gate AO22x1_ASAP7_75t_L idle [list A1 [dict get $address 2] A2 [lindex $pair 2] \
  B1 [lindex $address_n 2] B2 $quad]]

# a read of a pending start: busy set out of reset, the rest cleared
set keep [gate OR2x2_ASAP7_75t_L keep [list A $miss B $idle]]
set busy [gate NOR2x1_ASAP7_75t_L busy [list A $keep B $reset]]
foreach record $records {
  lassign $record bit flop data
  if {$bit == 15} {
    set value [gate OR2x2_ASAP7_75t_L record_$bit [list A $data B $busy]]
  } else {
    set value [gate AND2x2_ASAP7_75t_L record_$bit [list A $data B $keep]]
  }
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $value
  set inst [lindex $added end]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
}
global_connect
puts "eco: [llength $added] cells added"

# Only the new cells are legalized, a site clear on each side, so that none
# abuts a cell whose pin access the router keeps.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $added {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of the new cells are routed again, every other wire stays
set reroute {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $reroute] nets routed again"
global_route -end_incremental -allow_congestion

set handle [open $::env(LEVEL_DIR)/objects/5_4_patch_edit.figures w]
puts $handle [dict create eco_cells [llength $added] nets [dict size $reroute]]
close $handle
write_db $::env(LEVEL_DIR)/objects/5_4_patch_try.odb
