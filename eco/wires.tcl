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
  encode_ops $net [wire_ops $net] $type
}

# Writes a net's wire from a list of ops (as wire_ops gives them), every
# path of the given type.
proc encode_ops {net ops type} {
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

# A wire's width on a layer, under the non-default rule named if any.
proc wire_width {block layer rule} {
  if {$rule ne ""} {
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
      set ndr [[[$block getDb] getTech] findNonDefaultRule $rule]
    }
    set layer_rule [$ndr getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# The segments of a list of ops: for each path op that two points follow
# and nothing else, {index layer rule x1 y1 e1 x2 y2 e2}, with the index of
# the path op in the list and each end's extension ({} for the default,
# half the width).
proc wire_segments {ops} {
  set segments {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    if {[lindex $op 0] ne "path"} {
      continue
    }
    set rule {}
    set at [expr {$i + 1}]
    if {[lindex $ops $at 0] eq "rule"} {
      set rule [lindex $ops $at 2]
      incr at
    }
    set first [lindex $ops $at]
    set second [lindex $ops $at+1]
    set next [lindex $ops $at+2 0]
    if {[lindex $first 0] ni {point point_ext} || [lindex $second 0] ni {point point_ext}
        || ($next ne "" && $next ni {path junction short vwire})} {
      continue
    }
    lassign [lrange $first 2 end] x1 y1 e1
    lassign [lrange $second 2 end] x2 y2 e2
    lappend segments [list $i [lindex $op 2] $rule $x1 $y1 $e1 $x2 $y2 $e2]
  }
  return $segments
}

# The metal and vias of a net's wire, in a form that does not depend on how
# the wire is cut into segments: for each layer and track (the span across
# it), the spans along it that its segments cover, merged where they overlap
# or touch; each via with its place; each patch rectangle with its layer and
# corners; and the terms named in the wire.
proc wire_geometry {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set ops [wire_ops $net]
  set runs {}
  set other {}
  set layer ""
  set rule ""
  set last {}
  set last_ext {}
  foreach op $ops {
    set name [lindex $op 0]
    switch $name {
      path - junction - short - vwire {
        set layer [$tech findLayer [lindex $op 2]]
        set rule ""
        if {$name eq "path"} {
          set last {}
        } else {
          # a junction starts from the point or via that it names, whose
          # place wire_ops does not keep: the joint is kept as it is
          lappend other [list $name [lindex $op 2] [lindex $op 3]]
          set last {}
        }
      }
      rule {
        set rule [lindex $op 2]
      }
      point - point_ext {
        lassign [lrange $op 2 end] x y ext
        if {[llength $last] > 0} {
          set width [wire_width $block $layer $rule]
          set half [expr {$width / 2}]
          lassign $last px py
          set e1 [expr {$last_ext eq "" ? $half : $last_ext}]
          set e2 [expr {$ext eq "" ? $half : $ext}]
          if {$py == $y} {
            if {$px <= $x} {
              set lo [expr {$px - $e1}]; set hi [expr {$x + $e2}]
            } else {
              set lo [expr {$x - $e2}]; set hi [expr {$px + $e1}]
            }
            dict lappend runs [list [$layer getName] h [expr {$y - $half}] [expr {$y + $width - $half}]] [list $lo $hi]
          } elseif {$px == $x} {
            if {$py <= $y} {
              set lo [expr {$py - $e1}]; set hi [expr {$y + $e2}]
            } else {
              set lo [expr {$y - $e2}]; set hi [expr {$py + $e1}]
            }
            dict lappend runs [list [$layer getName] v [expr {$x - $half}] [expr {$x + $width - $half}]] [list $lo $hi]
          } else {
            lappend other [list diagonal [$layer getName] $px $py $x $y]
          }
        }
        set last [list $x $y]
        set last_ext $ext
      }
      via - tech_via {
        lassign $last x y
        lappend other [list via [lindex $op 2] $x $y]
        if {$name eq "via"} {
          set via [$block findVia [lindex $op 2]]
        } else {
          set via [$tech findVia [lindex $op 2]]
        }
        if {[$via getTopLayer] eq $layer} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
        set last_ext {}
      }
      rect {
        lassign $last x y
        lassign [lrange $op 2 end] dx1 dy1 dx2 dy2
        lappend other [list rect [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      iterm - bterm {
        lappend other [list $name {*}[lrange $op 2 end]]
      }
    }
  }
  set geometry {}
  foreach key [lsort [dict keys $runs]] {
    set merged {}
    foreach span [lsort -integer -index 0 [dict get $runs $key]] {
      lassign $span lo hi
      if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
      } else {
        lappend merged [list $lo $hi]
      }
    }
    lappend geometry [list metal {*}$key $merged]
  }
  return [concat $geometry [lsort -unique $other]]
}

# Joins each pair of segments of a net's wire that lie on one layer and one
# line and meet at a point on a pin shape of the same net on that layer, into
# one segment over the same span. The router's first iteration takes such a
# meeting point, where it lies on the edge of a tile, as the wire's end on
# the pin in both tiles, and stops (DRT-1231) if the pin has no access point
# in one of them. Returns the number of joins; the metal is unchanged, which
# wire_geometry shows.
proc join_on_pins {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set ops [wire_ops $net]
  foreach op $ops {
    if {[lindex $op 0] in {junction short vwire}} {
      return 0
    }
  }
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] lx ly
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        switch $orient {
          R0 { set r [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]] }
          MX { set r [list [expr {$lx + $x1}] [expr {$ly + $h - $y2}] [expr {$lx + $x2}] [expr {$ly + $h - $y1}]] }
          MY { set r [list [expr {$lx + $w - $x2}] [expr {$ly + $y1}] [expr {$lx + $w - $x1}] [expr {$ly + $y2}]] }
          R180 { set r [list [expr {$lx + $w - $x2}] [expr {$ly + $h - $y2}] [expr {$lx + $w - $x1}] [expr {$ly + $h - $y1}]] }
          default {
            # pins of blocks and rotated cells are left alone
            continue
          }
        }
        dict lappend shapes [$layer getName] $r
      }
    }
  }
  set joins 0
  set changed 1
  while {$changed} {
    set changed 0
    set segments [wire_segments $ops]
    foreach a $segments {
      lassign $a ia layer rule ax1 ay1 ae1 ax2 ay2 ae2
      if {![dict exists $shapes $layer]} {
        continue
      }
      foreach b $segments {
        lassign $b ib blayer brule bx1 by1 be1 bx2 by2 be2
        if {$ib <= $ia || $blayer ne $layer || $brule ne $rule} {
          continue
        }
        set horizontal [expr {$ay1 == $ay2 && $by1 == $by2 && $ay1 == $by1}]
        set vertical [expr {$ax1 == $ax2 && $bx1 == $bx2 && $ax1 == $bx1}]
        if {!$horizontal && !$vertical} {
          continue
        }
        # the meeting point
        set meet {}
        foreach {x y} [list $ax1 $ay1 $ax2 $ay2] {
          if {($x == $bx1 && $y == $by1) || ($x == $bx2 && $y == $by2)} {
            set meet [list $x $y]
          }
        }
        if {[llength $meet] == 0} {
          continue
        }
        lassign $meet mx my
        set on_pin 0
        foreach shape [dict get $shapes $layer] {
          lassign $shape x1 y1 x2 y2
          if {$mx >= $x1 && $mx <= $x2 && $my >= $y1 && $my <= $y2} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          continue
        }
        # the span of both, and the outer ends with the extensions that give it
        set width [wire_width $block [$tech findLayer $layer] $rule]
        set half [expr {$width / 2}]
        set axis [expr {$horizontal ? 0 : 1}]
        set lows {}
        set highs {}
        foreach {x1 y1 e1 x2 y2 e2} [list $ax1 $ay1 $ae1 $ax2 $ay2 $ae2 $bx1 $by1 $be1 $bx2 $by2 $be2] {
          set p1 [expr {$axis == 0 ? $x1 : $y1}]
          set p2 [expr {$axis == 0 ? $x2 : $y2}]
          set e1 [expr {$e1 eq "" ? $half : $e1}]
          set e2 [expr {$e2 eq "" ? $half : $e2}]
          if {$p1 <= $p2} {
            lappend lows [list $p1 [expr {$p1 - $e1}]]
            lappend highs [list $p2 [expr {$p2 + $e2}]]
          } else {
            lappend lows [list $p2 [expr {$p2 - $e2}]]
            lappend highs [list $p1 [expr {$p1 + $e1}]]
          }
        }
        set lo_end [tcl::mathfunc::min {*}[lmap end $lows {lindex $end 0}]]
        set hi_end [tcl::mathfunc::max {*}[lmap end $highs {lindex $end 0}]]
        set lo_cover [tcl::mathfunc::min {*}[lmap end $lows {lindex $end 1}]]
        set hi_cover [tcl::mathfunc::max {*}[lmap end $highs {lindex $end 1}]]
        set points {}
        foreach {position extension} [list $lo_end [expr {$lo_end - $lo_cover}] \
                                           $hi_end [expr {$hi_cover - $hi_end}]] {
          if {$axis == 0} {
            set point [list $position $ay1]
          } else {
            set point [list $ax1 $position]
          }
          if {$extension == $half} {
            lappend points [list point {} {*}$point]
          } else {
            lappend points [list point_ext {} {*}$point $extension]
          }
        }
        # the joined segment takes a's place, and b's ops go
        set a_at [expr {$ia + ($rule eq "" ? 1 : 2)}]
        set b_at [expr {$ib + ($rule eq "" ? 1 : 2)}]
        set ops [lreplace $ops $ib $b_at+1]
        set ops [lreplace $ops $a_at $a_at+1 {*}$points]
        incr joins
        set changed 1
        break
      }
      if {$changed} {
        break
      }
    }
  }
  if {$joins > 0} {
    set before [wire_geometry $net]
    encode_ops $net $ops [$net getWireType]
    if {[wire_geometry $net] ne $before} {
      utl::error FLW 104 "net [$net getName]: joining segments on its pins changed its metal"
    }
  }
  return $joins
}
