# Wires of signal nets as the database encodes them, read and written back
# op by op. eco/route.tcl marks the wires of every net that the ECO does not
# change as fixed before the detailed route, so that the router keeps them,
# and restores their type after it; eco/check_wires.tcl compares them with
# the frozen top's.

# decoder op codes
array set ::wire_op {
  0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via
  8 rect 9 iterm 10 bterm 11 rule 12 end
}

# The wire of a net as a list of ops, each a list: the op's name, its wire
# type where it has one, and its operands by name (layers, vias and terms),
# with junctions named by the index of the op that they join.
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  # junction id in the encoding -> index of the op in the list
  set index {}
  while {1} {
    set code [$decoder next]
    if {![info exists ::wire_op($code)]} {
      utl::error FLW 94 "net [$net getName]: wire op $code is not known to eco/wires.tcl"
    }
    set name $::wire_op($code)
    switch $name {
      end {
        break
      }
      path {
        set op [list path [$decoder getWireType] [[$decoder getLayer] getName]]
      }
      junction {
        set op [list junction [$decoder getWireType] [[$decoder getLayer] getName] \
          [dict get $index [$decoder getJunctionValue]]]
      }
      short - vwire {
        set op [list $name [$decoder getWireType] [[$decoder getLayer] getName] \
          [dict get $index [$decoder getJunctionValue]]]
      }
      point {
        set op [list point {} {*}[$decoder getPoint]]
      }
      point_ext {
        # the extension is the operand after the point, read from the
        # encoding as the rectangle's are
        set at [expr {[$decoder getJunctionId] + 1}]
        if {[$wire length] <= $at || ([$wire getOpcode $at] & 31) != 11} {
          utl::error FLW 100 "net [$net getName]: no extension after op [expr {$at - 1}] of its wire"
        }
        set op [list point_ext {} {*}[$decoder getPoint] [$wire getData $at]]
      }
      via {
        set op [list via {} [[$decoder getVia] getName]]
      }
      tech_via {
        set op [list tech_via {} [[$decoder getTechVia] getName]]
      }
      rect {
        # The decoder gives a rectangle's offsets only through arguments
        # that Tcl cannot pass, so they are read from the encoding: the op
        # at the decoder's position and the three operands after it.
        set at [$decoder getJunctionId]
        if {([$wire getOpcode $at] & 31) != 14 || [$wire length] < $at + 4} {
          utl::error FLW 98 "net [$net getName]: no rectangle at op $at of its wire"
        }
        set op [list rect {}]
        for {set k 0} {$k < 4} {incr k} {
          if {$k > 0 && ([$wire getOpcode [expr {$at + $k}]] & 31) != 11} {
            utl::error FLW 99 "net [$net getName]: rectangle at op $at lacks its operands"
          }
          lappend op [$wire getData [expr {$at + $k}]]
        }
      }
      iterm {
        set iterm [$decoder getITerm]
        set op [list iterm {} [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      bterm {
        set op [list bterm {} [[$decoder getBTerm] getName]]
      }
      rule {
        set op [list rule {} [[[$decoder getRule] getNonDefaultRule] getName]]
      }
    }
    if {$name in {point point_ext via tech_via}} {
      dict set index [$decoder getJunctionId] [llength $ops]
    }
    lappend ops $op
  }
  return $ops
}

# Writes a net's wire again with every path of the given type (ROUTED or
# FIXED), its geometry unchanged.
proc set_wire_type {net type} {
  set ops [wire_ops $net]
  if {[llength $ops] == 0} {
    return
  }
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  # index of the op in the list -> junction id in the new encoding
  set ids {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set operands [lassign [lindex $ops $i] name -]
    # a rule follows its path in the encoding and is given with it here
    set rule {}
    if {$name in {path junction short vwire} && $i + 1 < $count && [lindex $ops $i+1 0] eq "rule"} {
      set rule [$block findNonDefaultRule [lindex $ops $i+1 2]]
      if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule [lindex $ops $i+1 2]]
      }
      if {$rule eq "NULL"} {
        utl::error FLW 95 "net [$net getName]: no non-default rule [lindex $ops $i+1 2]"
      }
      set rule [$rule getLayerRule [$tech findLayer [lindex $operands 0]]]
    }
    switch $name {
      path {
        set layer [$tech findLayer [lindex $operands 0]]
        if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      junction {
        set layer [$tech findLayer [lindex $operands 0]]
        set id [dict get $ids [lindex $operands 1]]
        if {$rule eq ""} { $encoder newPath $id $type } else { $encoder newPath $id $type $rule }
      }
      short {
        set layer [$tech findLayer [lindex $operands 0]]
        set id [dict get $ids [lindex $operands 1]]
        if {$rule eq ""} { $encoder newPathShort $id $layer $type } else { $encoder newPathShort $id $layer $type $rule }
      }
      vwire {
        set layer [$tech findLayer [lindex $operands 0]]
        set id [dict get $ids [lindex $operands 1]]
        if {$rule eq ""} {
          $encoder newPathVirtualWire $id $layer $type
        } else {
          $encoder newPathVirtualWire $id $layer $type $rule
        }
      }
      point - point_ext {
        dict set ids $i [$encoder addPoint {*}$operands]
      }
      via {
        set via [$block findVia [lindex $operands 0]]
        if {$via eq "NULL"} {
          utl::error FLW 96 "net [$net getName]: no block via [lindex $operands 0]"
        }
        dict set ids $i [$encoder addVia $via]
      }
      tech_via {
        set via [$tech findVia [lindex $operands 0]]
        if {$via eq "NULL"} {
          utl::error FLW 97 "net [$net getName]: no via [lindex $operands 0]"
        }
        dict set ids $i [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$operands
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $operands 0]] findITerm [lindex $operands 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $operands 0]]
      }
      rule {
      }
    }
  }
  $encoder end
  $net setWireType $type
}

# The nets that the ECO changes: every net on a pin of one of its cells.
proc eco_nets {block prefix} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
