# Hold touch-up on the repaired lane's routed wires, without new cells or
# wires. The repair moves far loads of the read registers behind a buffer
# while the registers' nets keep their old extracted wires, so its hold
# repair sees those nets slower than the stubs that its route then lays; a
# few hold misses are left on the routed wires (one at FF, -3.3 ps, on
# accumulate.read_data[492]_reg/QN to q_contribution[238]_reg/SI).
#
# A delay cell there needs a new route, and the router then passes the whole
# lane: with the new cell's nets and those of its 14 neighbours cleared, its
# first iteration ended at 10,494 violations, as the repair's full route
# does, and after 64 iterations 155 were left. So the cells on each missing
# path swap to a slower threshold voltage of the same cell (SLVT to LVT to
# RVT), whose layout and pins are the same: the wires stay as they are.
source flow/lane/common.tcl
read_corners {SS FF}
read_db $::env(LEVEL_DIR)/5_2_eco.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

foreach corner {SS FF} {
  read_spef -corner $corner $::env(LEVEL_DIR)/objects/5_2_eco.spef
}
set ::clock_tree_built 1
read_constraints
puts "touch: before"
set before [stage_figures {SS FF}]

set margin $::env(TOUCH_HOLD_MARGIN_PS)
set setup_floor $::env(SETUP_MARGIN_PS)

proc hold_misses {margin} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set cells {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend misses [list [get_full_name [$end pin]] $cells]
  }
  return $misses
}

# the same cell at the next slower threshold voltage, or none
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$slower ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

proc worst_setup {} {
  return [sta::worst_slack -max -scene SS]
}

# Greedy rounds: on each missing path, the swap that gains the endpoint the
# most hold slack while setup at SS stays above the margin is kept, until
# the endpoint meets the margin or no swap is left.
set swaps {}
set left {}
foreach miss [hold_misses $margin] {
  lassign $miss endpoint cells
  set pin [get_pins $endpoint]
  while {[get_property $pin slack_min] < $margin} {
    set slack [get_property $pin slack_min]
    set best ""
    set best_slack $slack
    foreach inst $cells {
      set slower [slower_master $inst]
      if {$slower eq "" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set own [$inst getMaster]
      $inst swapMaster $slower
      set trial [get_property $pin slack_min]
      if {$trial > $best_slack && [worst_setup] >= $setup_floor} {
        set best $inst
        set best_slack $trial
      }
      $inst swapMaster $own
    }
    if {$best eq ""} {
      lappend left $endpoint
      break
    }
    set from [[$best getMaster] getName]
    $best swapMaster [slower_master $best]
    lappend swaps [list [$best getName] $from [[$best getMaster] getName]]
    puts [format "touch: %s %s to %s, %s hold %.1f to %.1f ps" [$best getName] $from \
      [[$best getMaster] getName] $endpoint $slack $best_slack]
  }
}
puts "touch: [llength $swaps] cells swapped to a slower threshold voltage, [llength $left] endpoints left"
set after [stage_figures {SS FF}]
write_db $::env(LEVEL_DIR)/5_3_touch.odb

set figures [dict create swaps [llength $swaps] left [llength $left]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {key value} $after {
  dict set figures $key $value
}
write_figures $reports/5_3_touch.json $figures
if {[llength $left] > 0} {
  utl::error FLW 43 "the touch-up left [llength $left] hold endpoints under the $margin ps margin: $left"
}
