source flow/lane/common.tcl
source flow/lane/repair.tcl
read_corners {SS FF}
read_db $::env(LEVEL_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_DIR)/reports

# lane signals end on M6, the top's first free layer above is M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router prints its overflow only in its congestion report, so each run's
# log is kept and the last report read.
proc global_route_logged {args} {
  global route_log
  tee -variable log [list global_route {*}$args]
  append route_log $log
}
set route_log ""
global_route_logged -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose

# repair on the routed parasitics
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min

# Extraction after detailed routing read up to 70% more slew than global
# routing on the long nets from the memories' read registers, so slew and
# capacitance are repaired with a margin here, and the repair, which leaves
# scan flip-flops alone, is followed by buffers beside them.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
global_route_logged -start_incremental
buffer_far_loads $::env(GRT_SLEW_MARGIN) grt_slew
buffer_slow_clock_sinks grt_clock
detailed_placement
global_route_logged -end_incremental -allow_congestion
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

# The repair leaves a few hold misses, mostly from the scan inputs, which get
# a delay cell ahead of the pin, round by round. Paths within the floor of a
# miss get one too, since detailed routing took up to 8 ps from them.
set delay_cell [lindex $::env(HOLD_CELLS) 0]
set floor $::env(GRT_HOLD_FLOOR_PS)
for {set round 0} {$round < 6} {incr round} {
  set misses [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $floor]
  if {[llength $misses] == 0} {
    break
  }
  set index 0
  foreach miss $misses {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_property $miss endpoint] \
      -buffer_name hold_delay_${round}_$index -net_name hold_delay_net_${round}_$index
    incr index
  }
  puts "grt: delay cells ahead of [llength $misses] hold misses"
  detailed_placement
  estimate_parasitics -global_routing
}
global_route_logged -start_incremental
detailed_placement
global_route_logged -end_incremental -allow_congestion

# ASAP7's technology LEF has no antenna rules, so the check finds nothing there
set antennas [check_antennas -report_file $reports/5_1_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  set antennas [check_antennas -report_file $reports/5_1_antennas.txt]
}
check_placement -verbose
check_supplies

set totals [regexp -all -inline {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log]
if {[llength $totals] == 0} {
  utl::error FLW 30 "no congestion report in the router's log"
}
set overflow [lindex $totals end]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_grt_hold.txt
set figures [stage_figures {SS FF}]
dict set figures overflow $overflow
dict set figures antenna_nets $antennas
puts "grt: $figures"
write_figures $reports/5_1_grt.json $figures
write_db $::env(LEVEL_DIR)/5_1_grt.odb

# detailed routing starts only with no overflow and timing nearly met
if {$overflow > 0} {
  utl::error FLW 31 "global routing left an overflow of $overflow"
}
if {[dict get $figures setup_SS_ps] < $::env(GRT_WNS_LIMIT_PS)} {
  utl::error FLW 32 "setup slack at SS is [dict get $figures setup_SS_ps] ps after global routing,\
    worse than $::env(GRT_WNS_LIMIT_PS) ps"
}
if {$antennas > 0} {
  utl::error FLW 33 "$antennas nets still break the antenna rules"
}
