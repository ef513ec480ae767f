source flow/lane/common.tcl
read_corners {SS FF}
read_db $::env(LEVEL_DIR)/3_scan.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# The platform's clock wire estimate (51 ohm/um) is for thin layers, while the
# router puts the tree's trunks on the upper layers.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the root net until the
# register tree is built.
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set macro_clocks {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] memory clock pins held off the tree"

# The gates drive whole register banks, so each is swapped for a stronger,
# faster cell of the same function. The tree builder then sees the delay it
# will have.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -repair_clock_nets \
  {*}$::env(CTS_ARGS)
report_cts -out_file $reports/4_cts_tree.txt

# The tree builder balances the ungated registers against the gated banks
# with a chain of delay buffers and overshoots by about a buffer a link. Links
# are bypassed, nearest the registers first, while the ungated registers
# arrive later than the gated ones' mean by more than CTS_BALANCE_PS.
proc clock_gate_above {inst} {
  while 1 {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
}

proc delay_buffers_above {inst} {
  set found {}
  while 1 {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $found
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found $driver
    }
    set inst $driver
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc balance_ungated {corner} {
  set ungated {}
  set gated {}
  set sample ""
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_gate_above $inst] eq ""} {
      lappend ungated $pin
      set sample $inst
    } else {
      lappend gated $pin
    }
  }
  if {$sample eq ""} {
    return
  }
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack -max
    set late [mean [clock_arrivals $ungated $corner]]
    set target [mean [clock_arrivals $gated $corner]]
    set surplus [delay_buffers_above $sample]
    puts [format "cts: ungated registers at %.1f ps, gated at %.1f ps, %d delay buffers above" $late $target [llength $surplus]]
    if {[llength $surplus] == 0 || $late - $target < $::env(CTS_BALANCE_PS)} {
      break
    }
    bypass_buffer [lindex $surplus 0]
  }
}

proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "cts: [$buffer getName] taken out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}


# Each memory gets a buffer of the register tree's leaf type beside its clock
# pin, fed from the net above the nearest leaf buffer. The memory inputs need
# 50 ps of hold, so where the long feed makes the memory later than the
# registers on average, the feed moves up the tree one level at a time.
proc register_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaves [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaf_buffers [lmap net [register_leaves $root] {driving_buffer $net}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max
set registers [clock_arrivals [all_registers -clock_pins] FF]
set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set macro [$iterm getInst]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]

  set feed [[$nearest findITerm A] getNet]
  while 1 {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrival [lindex [clock_arrivals $pin FF] 0]
    set above [driving_buffer $feed]
    if {$arrival <= $target || $above eq ""} {
      break
    }
    [$buffer findITerm A] disconnect
    set feed [[$above findITerm A] getNet]
  }
  puts [format "cts: %s fed from %s, clocked at %.1f ps against %.1f ps at FF" \
    [$macro getName] [$feed getName] $arrival $target]
}

# the memories' feeds load the ungated tree's upper nets, so the balance is
# judged once they hang on it
set_propagated_clock [all_clocks]
detailed_placement
balance_ungated SS
check_supplies

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Timing repair at both corners. The kit's delay cells, which its own
# exclusions bar, take several plain buffers' place on each short path.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
check_supplies

# tree and slack
estimate_parasitics -placement
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
  report_clock_skew -scenes $corner -digits 1 >> $reports/4_cts_latency_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -digits 1

set figures [stage_figures {SS FF}]
foreach corner {SS FF} {
  set latency [clock_latencies $corner]
  dict set figures insertion_${corner}_ps [format %.1f [lindex $latency 1]]
  dict set figures insertion_mean_${corner}_ps [format %.1f [lindex $latency 0]]
  dict set figures skew_${corner}_ps [format %.1f [expr {[lindex $latency 1] - [lindex $latency 2]}]]
}
puts "cts: $figures"
write_figures $reports/4_cts.json $figures
write_db $::env(LEVEL_DIR)/4_cts.odb

if {[dict get $figures insertion_SS_ps] > $::env(CTS_MAX_INSERTION_PS)} {
  utl::warn FLW 21 "the clock tree's insertion delay at SS is [dict get $figures insertion_SS_ps] ps,\
    over $::env(CTS_MAX_INSERTION_PS) ps"
}
