# Survey of the edges at the lanes' data input pins on the final top: the
# slew at the slow corner of every lane input pin that the top drives (clock
# and test controls aside), counted over a few bars, and the worst pins with
# their nets. The lanes' scalar views give these pins no max_transition, so
# neither the top's repairs nor sign-off judge them. A survey, not a check:
# it passes or fails nothing. Run from the repository with the top's
# environment, e.g. LEVEL_DIR=build/rre_top LANE_VIEWS=build/rre_lane/views
# SDC_FILES="constraints/rre_top.sdc constraints/rre_top_scan.sdc" RRE_MODE=func
# and the kit's settings from flow/config.mk exported, as `make lane-pin-slews` does.
source flow/top/common.tcl
read_top_corners {SS FF}
read_db $::env(LEVEL_DIR)/6_final.odb
foreach corner {SS FF} { read_spef -corner $corner $::env(LEVEL_DIR)/6_final.spef }
set ::clock_tree_built 1
read_top_constraints
sta::worst_slack -max
set block [ord::get_db_block]
set slews {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    set m [[$it getMTerm] getName]
    if {$m in {clk scan_en test_mode}} continue
    set p [get_pins [$inst getName]/$m]
    lappend slews [list [get_property $p slew_max] [$inst getName]/$m [[$it getNet] getName]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "lane input pins [llength $slews]"
foreach lim {40 60 80 100 150 200 300} { set n 0; foreach s $slews { if {[lindex $s 0] > $lim} {incr n} }; puts "over $lim ps: $n" }
foreach s [lrange $slews 0 15] { puts $s }
# driver count
set drivers {}
foreach s $slews { if {[lindex $s 0] > 80} { dict set drivers [lindex $s 2] 1 } }
puts "nets with a lane pin over 80 ps: [dict size $drivers]"
