# Repair of the routed top on its extracted wires: buffers below slow clock
# gates, slew, setup and hold, then a new detailed route of the signal nets
# and the changed clock nets on incrementally updated guides. The extraction
# runs in a session of its own (flow/lane/extract.tcl), as at the lane.
source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/5_route.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
top_layers
set_dont_use $::env(DONT_USE)

# each corner reads the extracted wires for itself
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LEVEL_DIR)/objects/5_route.spef
}
set ::clock_tree_built 1
read_top_constraints
puts "eco: before"
set before [stage_figures {SS FF}]
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_eco_electrical_before.txt

proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set cells_before [placement]

# The global router keeps its guides from the routed database and reroutes
# only the nets that the repairs below change.
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Clock gates drive their registers with no tree below them (the tree
# stage). Where any of a gate's registers sees a clock edge slower than
# TOP_ECO_CLOCK_SLEW_PS on the extracted wires, its registers are split by
# location (halving the longer side of each group's box) into groups of at
# most TOP_ECO_GATE_SINKS within TOP_ECO_GATE_SPAN um, and each group hangs on
# a clock buffer at its middle, driven by the gate. The tree stage splits
# its gates by count alone; this split bounds the spread too.
proc gate_groups {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && max($dx, $dy) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set groups [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set half [expr {int(round([llength $sinks] * floor($groups / 2.0) / $groups))}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [gate_groups [lrange $sorted $half end] $limit $span]]
}
set dbu [$block getDbUnitsPerMicron]
set slow_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [get_full_name $pin] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $sinks] > 0 && $worst > $::env(TOP_ECO_CLOCK_SLEW_PS)} {
    dict set slow_gates [$net getName] $sinks
  }
}
set gate_buffers 0
dict for {name sinks} $slow_gates {
  foreach group [gate_groups $sinks $::env(TOP_ECO_GATE_SINKS) $::env(TOP_ECO_GATE_SPAN)] {
    set x [mean [lmap sink $group {lindex $sink 1}]]
    set y [mean [lmap sink $group {lindex $sink 2}]]
    incr gate_buffers
    insert_buffer -buffer_cell $::env(TOP_ECO_GATE_BUFFER) -net $name -load_pins [lmap sink $group {lindex $sink 0}] \
      -buffer_name eco_gate_buffer_$gate_buffers -net_name eco_gate_net_$gate_buffers -location [list $x $y]
  }
}
puts "eco: [dict size $slow_gates] clock gates over $::env(TOP_ECO_CLOCK_SLEW_PS) ps given $gate_buffers buffers"

# slew and capacitance on the extracted wires, at the sign-off limit less a
# margin, since the new wires are estimated from placement until routed
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)

# setup, then hold to the margin, each kept from breaking the other
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set before_hold [placement]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

# The hold repair puts its delay cells beside the driver, and judges them
# with the driver's extracted wire on the driver's side and none on the
# cell's side, since the new net has no parasitics in this session
# (EST-0027). Routed, on acf3945, the cell then drove the long wire: ten
# HB2xp67 cells at the channel inputs took 116 to 130 ps each at SS, and
# setup fell from +5.7 ps here to -71.5 ps in the final stage. So each new
# cell moves to the middle of its loads, where the driver's wire then ends
# at the cell and the cell's own net is short, as the repair counted. A
# chain of new cells follows its last cell, one step a pass.
# Only the repair's delay cells move: on the first try of this step, all
# 643 cells new to the database at this point moved, 389 of them from their
# places, though the repair reported 10 hold buffers; the names of the new
# cells are counted by prefix in the log.
set hold_cells {}
set prefixes {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict incr prefixes "[regsub {[0-9_]+$} [$inst getName] {}] [[$inst getMaster] getName]"
    if {[[$inst getMaster] getName] in $::env(HOLD_CELLS)} {
      lappend hold_cells $inst
    }
  }
}
puts "eco: cells new to the hold repair by name and cell: $prefixes"
for {set pass 0} {$pass < 6} {incr pass} {
  set moved 0
  foreach inst $hold_cells {
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
      }
    }
    if {$out eq ""} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {int([mean $xs] - [$master getWidth] / 2)}]
    set y [expr {int([mean $ys] - [$master getHeight] / 2)}]
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) > $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "eco: pass $pass moved $moved of [llength $hold_cells] hold repair cells to their loads"
  if {$moved == 0} {
    break
  }
}

# Only new, moved and resized cells go back through legalization.
set cells_after [placement]
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that moved again in legalization count as touched too.
set cells_placed [placement]
foreach inst $locked {
  set name [$inst getName]
  if {[dict get $cells_before $name] ne [dict get $cells_placed $name]} {
    lappend touched $inst
  }
}

# Every signal net is routed afresh on its guides, and so are the clock
# nets that the gate buffers changed; the other clock nets keep their wires,
# since new clock wiring would move the arrivals that the repairs counted on.
# Routing only the nets of the changed cells and of their row neighbours
# (8,379 nets) was tried first: the router's first iteration then held
# 7,088 violations at a fifth of the die and 31.7 GB, as a full route does,
# so it gained nothing.
set clock_changed {}
foreach inst [$block getInsts] {
  if {[string match eco_gate_buffer_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        dict set clock_changed [[$iterm getNet] getName] 1
      }
    }
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_changed [$net getName]]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: [llength $touched] cells changed, $cleared nets routed again"

global_route -end_incremental -allow_congestion
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_eco_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITER)
set violations [detailed_route_num_drvs]
write_db $::env(LEVEL_DIR)/5_2_eco.odb

set figures [dict create drc $violations changed [llength $touched] nets $cleared \
  slow_gates [dict size $slow_gates] gate_buffers $gate_buffers hold_cells [llength $hold_cells]]
dict for {key value} $before {
  dict set figures before_$key $value
}
puts "eco: $figures"
write_figures $reports/5_2_eco.json $figures

# As at the route stage, the database is kept with its violations, so that
# the final stage, the GDS and sign-off's drc judge them.
if {$violations > 0} {
  utl::warn FLW 42 "the ECO's routing left $violations violations, listed in $reports/5_2_eco_drc.rpt"
}
