source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/4_cts.odb
set ::clock_tree_built 1
read_top_constraints
top_layers
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_DIR)/reports

# Lower layers lose more of their capacity to the cells' pins, and M6 and M7
# to the supply via stacks that drop from the M8/M9 mesh onto the lanes.
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENTS) {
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
global_route_logged -congestion_report_file $reports/5_0_congestion.rpt -allow_congestion -verbose

# repair on the routed parasitics
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
repair_design
global_route_logged -start_incremental
detailed_placement
global_route_logged -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Setup only: the hold repair reroutes globally after each delay cell it
# inserts (updateDirtyRoutes), and after ten minutes on 868 endpoints it had
# not finished its first pass. The next stage mends hold in rounds.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
global_route_logged -start_incremental
detailed_placement
global_route_logged -end_incremental -allow_congestion

# ASAP7's technology LEF has no antenna rules, so the check finds nothing there
set antennas [check_antennas -report_file $reports/5_0_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  set antennas [check_antennas -report_file $reports/5_0_antennas.txt]
}
check_placement -verbose
check_supplies

set totals [regexp -all -inline {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log]
if {[llength $totals] == 0} {
  utl::error FLW 30 "no congestion report in the router's log"
}
set overflow [lindex $totals end]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_0_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_0_grt_hold.txt
set figures [stage_figures {SS FF}]
set lanes [dict values [lane_pin_arrivals SS]]
set registers [flop_arrivals SS]
dict set figures lane_pin_max_SS_ps [format %.1f [tcl::mathfunc::max {*}$lanes]]
dict set figures register_mean_SS_ps [format %.1f [mean $registers]]
dict set figures register_max_SS_ps [format %.1f [tcl::mathfunc::max {*}$registers]]
dict set figures overflow $overflow
dict set figures antenna_nets $antennas
puts "grt: $figures"
write_figures $reports/5_0_grt.json $figures
write_db $::env(LEVEL_DIR)/5_0_grt.odb
