source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/5_5_retouch.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# fill, with plain fillers, since decap cells added after routing can break
# the spacing to wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# every site of every row is taken
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {abs($empty) > 0.01} {
  utl::error FLW 50 [format "%.2f um2 of the rows are neither cells nor fill" $empty]
}

# the database and DEF first, since extraction drops the router's patches
write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def
write_verilog $::env(LEVEL_DIR)/6_final.v

# The platform gives M8 and M9 no resistance, which stops any later power
# analysis on this database, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each corner reads the extracted parasitics for itself. With one read, the
# fast corner's hold was seen to differ from sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_top_constraints

foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/6_final_latency_$corner.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

set figures [stage_figures {SS FF}]
foreach corner {SS FF} {
  set lanes [dict values [lane_pin_arrivals $corner]]
  set flops [flop_arrivals $corner]
  dict set figures lane_pin_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$lanes]]
  dict set figures flop_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$flops]]
  dict set figures flop_mean_${corner}_ps [format %.1f [mean $flops]]
  dict set figures flop_skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
}
puts "final: $figures"
write_figures $reports/6_final.json $figures
