source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/4_0_tree.odb
set ::clock_tree_built 1
read_top_constraints
top_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set reports $::env(LEVEL_DIR)/reports
set handle [open $reports/4_0_tree.json]
set tree [dict create {*}[regsub -all {[{}:,"]} [read $handle] " "]]
close $handle

estimate_parasitics -placement
puts "cts repair: before repair"
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners, with the kit's delay cells for hold
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(TOP_HOLD_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
check_supplies

# tree and slack
estimate_parasitics -placement
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/4_cts_drv.txt

set figures [stage_figures {SS FF}]
dict for {key value} $tree {
  dict set figures $key $value
}
puts "cts: $figures"
write_figures $reports/4_cts.json $figures
write_db $::env(LEVEL_DIR)/4_cts.odb
