source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/3_scan.odb
read_top_constraints
top_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)/reports

# The platform's clock wire estimate (51 ohm/um) is for thin layers, while the
# router puts the trunk and the tree's upper levels on M4 to M7.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The top's registers are balanced to the middle of the lane's register clock
# range, read from the clock tree arcs of the lane's SS view.
lassign [lane_tree_latency SS] lane_earliest lane_latest
set lane_middle [expr {($lane_earliest + $lane_latest) / 2.0}]
puts [format "cts: lane tree %.1f to %.1f ps, top registers aimed at lane pins plus %.1f ps" \
  $lane_earliest $lane_latest $lane_middle]

# floorplan points, in dbu
set lower_top 0
set upper_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set spine_y [expr {($lower_top + $upper_bottom) / 2}]
set margin [expr {round(($::env(TOP_LANE_HALO) + 2) * $dbu)}]
set step [expr {round($::env(TOP_CLOCK_TRUNK_STEP) * $dbu)}]
set trunk_buffer $::env(TOP_CLOCK_TRUNK_BUFFER)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# A buffered line from (x0, y0) to (x1, y1), upright first, in equal segments
# of at most a trunk step with a buffer at the end of each. A line shorter
# than half a step is a plain wire.
proc clock_line {name input x0 y0 x1 y1} {
  global step trunk_buffer
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  if {$length < $step / 2} {
    return $input
  }
  set up [expr {$y1 >= $y0 ? 1 : -1}]
  set east [expr {$x1 >= $x0 ? 1 : -1}]
  set segments [expr {int(ceil(double($length) / $step))}]
  set net $input
  for {set index 1} {$index <= $segments} {incr index} {
    set distance [expr {round(double($length) * $index / $segments)}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + $up * $distance}]
    } else {
      set x [expr {$x0 + $east * ($distance - $rise)}]
      set y $y1
    }
    set net [add_clock_buffer ${name}_[expr {$index - 1}] $trunk_buffer $x $y $net]
  }
  return $net
}

set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# The lanes' clock pins leave the port's net, so that the tree builder makes
# a tree of the top's registers and gates alone.
set lane_pins {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend lane_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $lane_pins] lane clock pins held off the register tree"

# Each gate drives its registers itself (below), so it is swapped for a
# stronger cell of the same function.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# A gate over 130 to 144 registers took a subtree of 130 to 144 ps at SS, so
# its clock pin was that much ahead of the registers and its enable had that
# much less time from the ports. Each gate with more registers than
# TOP_CLOCK_GATE_SINKS is split into copies by location (halving the longer
# side of each group's box), every copy on the same clock, enable and test
# enable nets, placed at the middle of its registers.
proc sink_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set half [expr {int(round([llength $sinks] * floor($groups / 2.0) / $groups))}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]]
}
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks $::env(TOP_CLOCK_GATE_SINKS)]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $pin] connect $source
        }
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr index
  }
}
global_connect
puts "cts: $gate_copies clock gate copies, at most $::env(TOP_CLOCK_GATE_SINKS) registers a gate"
detailed_placement

# Register tree, and its own latency from its root buffer. Only the port's
# net gets a tree: with every net built, each gate copy of 36 registers got
# two levels of buffers below it (five BUFx16f), and its clock pin stayed
# 120 ps ahead of the registers' mean. Unlisted, the gated nets keep their
# gate as their only driver.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -repair_clock_nets \
  -clk_nets [$root getName] {*}$::env(TOP_CTS_ARGS)
report_cts -out_file $reports/4_cts_tree.txt

# The tree builder repeats the long wire from the port to the tree's root.
# Those repeaters go, since the trunk brings the clock to the root instead.
set repeaters 0
while {[llength [$root getITerms]] == 1} {
  set repeater [[lindex [$root getITerms] 0] getInst]
  set output [[$repeater findITerm Y] getNet]
  if {![string match BUF* [[$repeater getMaster] getName]] || [llength [$output getITerms]] != 2} {
    break
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  odb::dbInst_destroy $repeater
  $load disconnect
  $load connect $root
  odb::dbNet_destroy $output
  incr repeaters
}
puts "cts: $repeaters repeaters taken off the wire from the port to the tree"
set register_root ""
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set register_root [$iterm getInst]
  }
}
if {$register_root eq "" || [llength [$root getITerms]] != 1} {
  utl::error FLW 63 "the register tree has [llength [$root getITerms]] loads on the clock port's net, one expected"
}
lassign [$register_root getLocation] register_x register_y
set_propagated_clock [all_clocks]

# The tree builder balances its gated and free branches coarsely: on the
# routed lane's views the leaves' mean arrivals spread from 550 to 703 ps,
# and the late hub leaves cost 13,204 hold buffers and still missed hold by
# 105 ps at FF. Each leaf that is early against a percentile of the
# registers' arrivals waits behind small buffers ahead of its input, in as
# many as its gap and the first pad's measured delay call for. Later leaves
# stay as they are.
proc leaf_arrivals {} {
  set leaves [dict create]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set times [flop_arrivals SS]
  foreach flop $flops time $times {
    set net [[sta::sta_to_db_pin [get_pins [get_full_name $flop]/CLK]] getNet]
    set driver [driver_of $net]
    if {$driver ne ""} {
      dict lappend leaves [$driver getName] $time
    }
  }
  return $leaves
}

proc leaf_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [get_pins $name/A]
  } elseif {[string match ICG* $master]} {
    return [get_pins $name/CLK]
  }
  return ""
}

proc pad_leaf {name count} {
  global leaf_pads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(TOP_CLOCK_LEAF_PAD) -load_pins [leaf_input $name] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_leaf_pad_$leaf_pads -net_name clock_leaf_pad_net_$leaf_pads
    incr leaf_pads
  }
}

proc pad_gate {name count} {
  global leaf_pads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(TOP_CLOCK_LEAF_PAD) -load_pins [get_pins $name/CLK] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_leaf_pad_$leaf_pads -net_name clock_leaf_pad_net_$leaf_pads
    incr leaf_pads
  }
}

# the clock gate above a leaf, through buffers only, or none
proc gate_above {name} {
  set inst [[ord::get_db_block] findInst $name]
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
}

# The aim is set once, since the moves and pads shift the percentile.
estimate_parasitics -placement
set leaves [leaf_arrivals]
set times [lsort -real [concat {*}[dict values $leaves]]]
set target [lindex $times [expr {int([llength $times] * $::env(TOP_CLOCK_LEAF_PCT) / 100.0)}]]

# Late leaves of the free branch: the tree builder fed some leaves in the
# hub over a repeated wire of about 200 um from a fourth-level buffer, and
# their registers were clocked 60 to 70 ps after the rest at SS and FF. Each
# such leaf takes its clock instead from the free branch's buffer that brings
# it nearest the aim from below, allowing 0.45 ps an um of wire, and the pads
# below make up the rest. Leaves behind a clock gate stay on their gate.
proc free_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      # the tree builder's dummy loads have no output net and drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst {*}[free_buffers $output]
      }
    }
  }
  return $found
}
set free [free_buffers $root]
set free_names [lmap inst $free {$inst getName}]
set root_time [root_arrival SS]
set sources {}
foreach inst $free {
  if {![dict exists $leaves [$inst getName]]} {
    set arrival [expr {[lindex [clock_arrivals [get_pins [$inst getName]/Y] SS] 0] - $root_time}]
    lappend sources [list $inst $arrival]
  }
}
set moved 0
dict for {name arrivals} $leaves {
  set late [expr {[mean $arrivals] - $target}]
  if {$late <= $::env(TOP_CLOCK_TOLERANCE_PS) || [lsearch -exact $free_names $name] < 0} {
    continue
  }
  set leaf [$block findInst $name]
  set input [expr {[lindex [clock_arrivals [get_pins $name/A] SS] 0] - $root_time}]
  set own [expr {[mean $arrivals] - $input}]
  lassign [$leaf getLocation] x y
  set best ""
  foreach source $sources {
    lassign $source inst arrival
    lassign [$inst getLocation] sx sy
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 0.45 * $distance + $own}]
    if {$estimate <= $target && $distance <= $::env(TOP_CLOCK_LEAF_REACH)
        && ($best eq "" || $estimate > $best_estimate)} {
      set best $inst
      set best_estimate $estimate
    }
  }
  if {$best ne ""} {
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect [[$best findITerm Y] getNet]
    incr moved
  }
}
puts [format "cts: %d late leaves of the free branch moved to earlier buffers" $moved]

set leaf_pads 0
set leaf_delay 0.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  set times [lsort -real [concat {*}[dict values $leaves]]]
  set means [dict map {name arrivals} $leaves {mean $arrivals}]
  puts [format "cts: leaves %.1f to %.1f ps, %d registers, aimed at %.1f ps (%s%%), %d pads so far" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    [llength $times] $target $::env(TOP_CLOCK_LEAF_PCT) $leaf_pads]
  if {$round == 1} {
    # the first round gave every padded leaf one pad: read its delay
    set gains {}
    dict for {name arrival} $first_means {
      lappend gains [expr {[dict get $means $name] - $arrival}]
    }
    set leaf_delay [expr {max(3.0, [mean $gains])}]
    puts [format "cts: a leaf pad adds %.1f ps" $leaf_delay]
  }
  set padded 0
  set first_means [dict create]
  # A gate whose leaves are all early waits behind the pads itself, by its
  # earliest leaf's gap, so that its clock pin comes later and its enable has
  # the time; its leaves then take only what is left.
  set gate_gaps [dict create]
  set gate_leaves [dict create]
  dict for {name arrival} $means {
    set gate [gate_above $name]
    if {$gate ne ""} {
      set gap [expr {$target - $arrival}]
      if {![dict exists $gate_gaps $gate] || $gap < [dict get $gate_gaps $gate]} {
        dict set gate_gaps $gate $gap
      }
      dict lappend gate_leaves $gate $name
    }
  }
  set held {}
  dict for {gate gap} $gate_gaps {
    if {$gap <= $::env(TOP_CLOCK_TOLERANCE_PS)} {
      continue
    }
    if {$round == 0} {
      set count 1
      foreach name [dict get $gate_leaves $gate] {
        dict set first_means $name [dict get $means $name]
      }
    } else {
      set count [expr {round($gap / $leaf_delay)}]
    }
    if {$count > 0} {
      pad_gate $gate $count
      incr padded
      lappend held {*}[dict get $gate_leaves $gate]
    }
  }
  dict for {name arrival} $means {
    set gap [expr {$target - $arrival}]
    if {$gap <= $::env(TOP_CLOCK_TOLERANCE_PS) || [leaf_input $name] eq "" || $name in $held} {
      continue
    }
    if {$round == 0} {
      set count 1
      dict set first_means $name $arrival
    } else {
      set count [expr {round($gap / $leaf_delay)}]
    }
    if {$count > 0} {
      pad_leaf $name $count
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
}
puts "cts: $leaf_pads leaf pads"
detailed_placement

estimate_parasitics -placement
set tree_latency [mean [flop_arrivals SS]]
puts [format "cts: register tree root at (%.1f, %.1f) um, %.1f ps to the registers on average" \
  [expr {$register_x / double($dbu)}] [expr {$register_y / double($dbu)}] $tree_latency]

# The trunk runs from the southwest corner up the west column to the spine
# and east along it to a tap halfway between the outermost lane clock pins.
# The far lanes are then as near the corner as the floorplan allows.
[$register_root findITerm A] disconnect
set pin_columns [lmap iterm $lane_pins {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
set tap_x [expr {([tcl::mathfunc::min {*}$pin_columns] + [tcl::mathfunc::max {*}$pin_columns]) / 2}]
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + $margin}]
set entry [add_clock_buffer clock_entry $trunk_buffer $port_x $port_y $root]
set tap [clock_line clock_trunk $entry $port_x $port_y $tap_x $spine_y]
puts "cts: trunk to ([expr {$tap_x / double($dbu)}], [expr {$spine_y / double($dbu)}]) um"

# lane branch: a line along the spine to each lane column, whose last buffer
# drives the clock pins of the column's two lanes across the spine
set pins_by_column [dict create]
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  dict lappend pins_by_column [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set column_ends [dict create]
dict for {column iterms} $pins_by_column {
  set column_net [clock_line clock_lane_column_$column $tap $tap_x $spine_y $column $spine_y]
  if {$column_net eq $tap} {
    set column_net [add_clock_buffer clock_lane_column_${column}_0 $trunk_buffer $column $spine_y $tap]
  }
  foreach iterm $iterms {
    $iterm connect $column_net
  }
  dict set column_ends [driver_of $column_net] [lmap iterm $iterms {[$iterm getInst] getName}]
}
detailed_placement
estimate_parasitics -placement
set lane_arrival [tcl::mathfunc::max {*}[dict values [lane_pin_arrivals SS]]]

# The register tree's root takes its clock from the trunk buffer that is
# latest while still early enough for the registers to meet the middle of the
# lanes' range, allowing 0.45 ps an um for the wire to the root. Pads make up
# the rest.
set wanted [expr {$lane_arrival + $lane_middle - $tree_latency}]
set root_time [root_arrival SS]
set candidates [list clock_entry]
for {set i 0} {[$block findInst clock_trunk_$i] ne "NULL"} {incr i} {
  lappend candidates clock_trunk_$i
}
set choice $entry
lassign [list $port_x $port_y] choice_x choice_y
foreach name $candidates {
  lassign [[$block findInst $name] getLocation] x y
  set arrival [expr {[lindex [clock_arrivals [get_pins $name/Y] SS] 0] - $root_time}]
  set reach [expr {$arrival + 0.45 * (abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]
  if {$reach <= $wanted} {
    set choice [[[$block findInst $name] findITerm Y] getNet]
    lassign [list $x $y] choice_x choice_y
  }
}
puts [format "cts: register tree wanted at %.1f ps, fed from %s" $wanted [[driver_of $choice] getName]]
set register_branch [clock_line clock_register $choice $choice_x $choice_y $register_x $register_y]
[$register_root findITerm A] connect $register_branch
detailed_placement
check_supplies

# Balance at SS. Each lane column's last buffer waits behind pad buffers until
# its pins meet the latest lane pin, then the registers' mean arrival is set to
# the lane pins' plus the middle of the lanes' range by pads ahead of the
# register tree, or every column is padded when the registers are later. Pads
# go in as many at a time as the first one's delay says are needed, since each
# round retimes the whole tree.
set pad_cell [lindex $::env(CTS_BUFFERS) 0]
set tolerance $::env(TOP_CLOCK_TOLERANCE_PS)
set pads 0

proc pad_ahead_of {inst count} {
  global pads pad_cell
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
    incr pads
  }
}

proc column_arrival {arrivals lanes} {
  return [tcl::mathfunc::max {*}[lmap lane $lanes {dict get $arrivals $lane}]]
}

estimate_parasitics -placement
set before [lane_pin_arrivals SS]
puts "cts: lane pins before balance $before"
set latest [tcl::mathfunc::max {*}[dict values $before]]
set pad_delay 0.0
dict for {end lanes} $column_ends {
  if {[column_arrival $before $lanes] < $latest - $tolerance} {
    pad_ahead_of $end 1
  }
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [lane_pin_arrivals SS]
  set padded 0
  dict for {end lanes} $column_ends {
    set gap [expr {$latest - [column_arrival $arrivals $lanes]}]
    if {$round == 0 && [column_arrival $before $lanes] < $latest - $tolerance} {
      set pad_delay [expr {max($pad_delay, [column_arrival $arrivals $lanes] - [column_arrival $before $lanes])}]
    }
    if {$gap > $tolerance && $pad_delay > 0} {
      pad_ahead_of $end [expr {max(1, round($gap / $pad_delay))}]
      set padded 1
    }
  }
  if {!$padded} {
    break
  }
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set lane_arrival [tcl::mathfunc::max {*}[dict values [lane_pin_arrivals SS]]]
  set flop_mean [mean [flop_arrivals SS]]
  set offset [expr {$flop_mean - $lane_arrival - $lane_middle}]
  puts [format "cts: lane pins %.1f ps, registers %.1f ps on average, %.1f ps off balance" \
    $lane_arrival $flop_mean $offset]
  if {abs($offset) <= $tolerance} {
    break
  }
  if {[info exists last_offset] && $last_offset != $offset} {
    set step_delay [expr {max(5.0, abs($last_offset - $offset) / $last_count)}]
  } else {
    set step_delay 15.0
  }
  set last_offset $offset
  set last_count [expr {max(1, round(abs($offset) / $step_delay))}]
  if {$offset < 0} {
    pad_ahead_of $register_root $last_count
  } else {
    dict for {end lanes} $column_ends {
      pad_ahead_of $end $last_count
    }
  }
}
puts "cts: $pads pad buffers"
detailed_placement
check_supplies

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

set handle [open $reports/4_0_tree.json w]
puts $handle "{\"leaf_pads\": $leaf_pads, \"pad_buffers\": $pads, \"lane_tree_min_ps\": [format %.1f $lane_earliest],\
  \"lane_tree_max_ps\": [format %.1f $lane_latest]}"
close $handle
write_db $::env(LEVEL_DIR)/4_0_tree.odb

