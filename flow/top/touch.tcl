# Threshold-voltage touch-up of the repaired top on its routed wires, without
# new cells or wires, as at the lane: the same cell at another threshold
# voltage has the same layout and pins, so the wires stay as they are.
#
# The repair before it judged its new nets without parasitics (EST-0027), so
# its last setup and hold figures differ from those on the routed wires by a
# few picoseconds to tens. Two greedy passes then follow, each on the paths
# under its margin on this stage's extracted wires:
#   setup at SS: a cell on the path goes one step faster (RVT to LVT to
#     SLVT), where the hold slack through the cell stays at the hold margin
#     or does not fall;
#   hold at FF: a cell on the path goes one step slower (SLVT to LVT to
#     RVT), where the setup slack through the cell stays at the setup margin.
# Cells on the clock network (any output that a clock reaches) are left
# alone, so that the clock arrivals stay as the tree built them; registers
# and clock gates keep their clock pins either way.
source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/5_2_eco.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

foreach corner {SS FF} {
  read_spef -corner $corner $::env(LEVEL_DIR)/objects/5_2_eco.spef
}
set ::clock_tree_built 1
read_top_constraints
puts "touch: before"
set before [stage_figures {SS FF}]

set setup_margin $::env(TOP_TOUCH_SETUP_MARGIN_PS)
set hold_margin $::env(TOUCH_HOLD_MARGIN_PS)
set setup_floor $::env(SETUP_MARGIN_PS)

# the endpoints under a margin, with the cells on each path that may swap
proc misses {delay margin} {
  # the path ends are freed by later queries (get_property), so each path's
  # cells are read first and judged after
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set insts {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        lappend insts [$iterm getInst]
      }
    }
    lappend ends [list [get_full_name [$end pin]] $insts]
  }
  set misses {}
  foreach end $ends {
    lassign $end endpoint insts
    set cells {}
    foreach inst [lsort -unique $insts] {
      if {[swappable $inst]} {
        lappend cells $inst
      }
    }
    lappend misses [list $endpoint $cells]
  }
  return $misses
}

proc outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach pin [outputs $inst] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 0
    }
  }
  return 1
}

# the same cell one threshold-voltage step slower or faster, or none
proc other_master {inst direction} {
  set name [[$inst getMaster] getName]
  if {$direction eq "slower"} {
    set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  } else {
    set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  }
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$other ne "NULL"} {
        return $other
      }
      return ""
    }
  }
  return ""
}

# worst slack in ps (the libraries' unit) through the cell's outputs
proc through {inst property} {
  set worst 1e6
  foreach pin [outputs $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# One greedy pass. At each missing endpoint, the swap that gains the
# endpoint the most slack and keeps the other side's slack through the cell
# is kept, until the endpoint meets the margin or no swap gains.
proc pass {delay direction margin guard floor} {
  set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set swaps {}
  set left {}
  set list [misses $delay $margin]
  puts "touch: [llength $list] endpoints under the $margin ps $delay-delay margin"
  foreach miss $list {
    lassign $miss endpoint cells
    set pin [get_pins $endpoint]
    while {[get_property $pin $property] < $margin} {
      set slack [get_property $pin $property]
      set best ""
      set best_slack $slack
      foreach inst $cells {
        set other [other_master $inst $direction]
        if {$other eq ""} {
          continue
        }
        set own [$inst getMaster]
        set guard_before [through $inst $guard]
        $inst swapMaster $other
        set trial [get_property $pin $property]
        set guard_after [through $inst $guard]
        if {$trial > $best_slack + 0.05 && ($guard_after >= $floor || $guard_after >= $guard_before)} {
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
      $best swapMaster [other_master $best $direction]
      lappend swaps [list [$best getName] $from [[$best getMaster] getName]]
      puts [format "touch: %s %s to %s, %s %s slack %.1f to %.1f ps" [$best getName] $from \
        [[$best getMaster] getName] $endpoint $delay $slack $best_slack]
    }
  }
  return [list $swaps $left]
}

lassign [pass max faster $setup_margin slack_min $hold_margin] setup_swaps setup_left
puts "touch: [llength $setup_swaps] cells swapped faster for setup, [llength $setup_left] endpoints left"
lassign [pass min slower $hold_margin slack_max $setup_floor] hold_swaps hold_left
puts "touch: [llength $hold_swaps] cells swapped slower for hold, [llength $hold_left] endpoints left"

puts "touch: after"
set after [stage_figures {SS FF}]
write_db $::env(LEVEL_DIR)/5_3_touch.odb

set figures [dict create setup_swaps [llength $setup_swaps] setup_left [llength $setup_left] \
  hold_swaps [llength $hold_swaps] hold_left [llength $hold_left]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {key value} $after {
  dict set figures $key $value
}
write_figures $reports/5_3_touch.json $figures

# As at the repair, what the touch-up leaves stands for the final stage and
# sign-off to judge.
if {[llength $setup_left] + [llength $hold_left] > 0} {
  utl::warn FLW 44 "the touch-up left [llength $setup_left] setup and [llength $hold_left] hold endpoints under their margins"
}
