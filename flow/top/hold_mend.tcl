source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/5_0_grt.odb
set ::clock_tree_built 1
read_top_constraints
top_layers
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_DIR)/reports
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc global_route_logged {args} {
  global route_log
  tee -variable log [list global_route {*}$args]
  append route_log $log
}
set route_log ""
global_route_logged -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts "mend: before"
report_worst_slack -max
report_worst_slack -min

# This session's global route is the one that detailed routing follows, and
# its wires differ from the previous stage's incremental ones: the previous
# stage's -37.6 ps read -91.5 ps here on the same cells. Setup is repaired
# again on these routes before the hold rounds.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
global_route_logged -start_incremental
detailed_placement
global_route_logged -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "mend: after setup repair"
report_worst_slack -max
report_worst_slack -min

# Hold at the routed estimates, mended here rather than by repair_timing,
# which reroutes globally after each cell it inserts. The misses are mostly
# scan hops between registers whose clocks part more at FF than at SS. Each
# endpoint under the margin gets delay cells ahead of its pin, as many as its
# miss and the cell's delay at FF call for, where setup at SS keeps twice
# that much slack. Rounds, since each retimes the paths.
proc hold_misses {margin} {
  # the path ends are freed by later queries, so they are read first
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend misses [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  return $misses
}

# insert_buffer legalizes each new cell, which needs the detailed placer's
# grid: without a placement pass in this session it stopped on a floating
# point exception (dpl::Opendp::pointOffMacro)
detailed_placement

set margin $::env(TOP_HOLD_MARGIN_PS)
set delay $::env(TOP_HOLD_MEND_PS)
set mended 0
set skipped {}
for {set round 0} {$round < 3} {incr round} {
  set misses [hold_misses $margin]
  puts "mend: round $round, [llength $misses] endpoints under the $margin ps hold margin"
  if {[llength $misses] == 0} {
    break
  }
  # Setup slack of every endpoint first, on the routed estimates and before
  # the insertions retime them. Each cell costs its SS delay there, about
  # three times its FF delay: with the FF delay counted, three cells put a
  # register 111 ps past setup.
  set plan {}
  foreach miss $misses {
    lassign $miss pin slack
    set count [expr {int(ceil(($margin - $slack) / $delay))}]
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup ne "INF" && $setup < $count * $::env(TOP_HOLD_MEND_SS_PS) + $::env(SETUP_MARGIN_PS)} {
      lappend skipped $pin
    } else {
      lappend plan $pin $count
    }
  }
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_MEND_CELL)]
  global_route_logged -start_incremental
  # With routed estimates loaded, each insertion rerouted globally
  # (updateDirtyRoutes) and 2,661 took over 20 minutes, so the cells go in on
  # placement estimates and the routes are brought up to date once a round.
  estimate_parasitics -placement
  foreach {pin count} $plan {
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(TOP_HOLD_MEND_CELL) -load_pins [get_pins $pin] \
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
      incr mended
    }
  }
  detailed_placement
  global_route_logged -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
puts "mend: $mended delay cells, [llength [lsort -unique $skipped]] endpoints left for their setup slack"
check_placement -verbose
check_supplies

set antennas [check_antennas -report_file $reports/5_1_antennas.txt]
set totals [regexp -all -inline {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log]
if {[llength $totals] == 0} {
  utl::error FLW 35 "no congestion report in the router's log"
}
set overflow [lindex $totals end]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_grt_hold.txt
set figures [stage_figures {SS FF}]
set lanes [dict values [lane_pin_arrivals SS]]
set registers [flop_arrivals SS]
dict set figures lane_pin_max_SS_ps [format %.1f [tcl::mathfunc::max {*}$lanes]]
dict set figures register_mean_SS_ps [format %.1f [mean $registers]]
dict set figures register_max_SS_ps [format %.1f [tcl::mathfunc::max {*}$registers]]
dict set figures overflow $overflow
dict set figures antenna_nets $antennas
dict set figures hold_mend_cells $mended
puts "grt: $figures"
write_figures $reports/5_1_grt.json $figures
write_db $::env(LEVEL_DIR)/5_1_grt.odb

# detailed routing starts only with no overflow and setup and hold within the
# top's gate
if {$overflow > 0} {
  utl::error FLW 31 "global routing left an overflow of $overflow"
}
if {[dict get $figures setup_SS_ps] < $::env(TOP_GRT_WNS_LIMIT_PS)} {
  utl::error FLW 32 "setup slack at SS is [dict get $figures setup_SS_ps] ps after global routing,\
    worse than $::env(TOP_GRT_WNS_LIMIT_PS) ps"
}
if {[dict get $figures hold_FF_ps] < $::env(TOP_GRT_HOLD_LIMIT_PS)} {
  utl::error FLW 34 "hold slack at FF is [dict get $figures hold_FF_ps] ps after global routing,\
    worse than $::env(TOP_GRT_HOLD_LIMIT_PS) ps"
}
if {$antennas > 0} {
  utl::error FLW 33 "$antennas nets still break the antenna rules"
}
