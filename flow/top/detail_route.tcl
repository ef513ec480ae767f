source flow/top/common.tcl
read_db $::env(LEVEL_DIR)/5_1_grt.odb
set reports $::env(LEVEL_DIR)/reports

set_thread_count $::env(TOP_ROUTE_THREADS)
# layers only: the platform's RC settings need a Liberty, which this session
# does not read
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(TOP_ROUTE_END_ITER)
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/5_route_antennas.txt

set handle [open $reports/5_route.json w]
puts $handle "{\"drc\": $violations}"
close $handle
write_db $::env(LEVEL_DIR)/5_route.odb

# The routed database is kept with its violations, so that the final stage,
# the GDS and sign-off's drc check can judge them; the count is in the
# stage's record.
if {$violations > 0} {
  utl::warn FLW 40 "detailed routing left $violations violations, listed in $reports/5_route_drc.rpt"
}
