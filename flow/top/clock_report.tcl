source flow/top/common.tcl
set corner $::env(CORNER)
read_top_corners [list $corner]
read_db $::env(LEVEL_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_top_constraints
top_layers

# One corner is loaded, as at sign-off. Before routing the wires are
# estimated from placement, with the clock on M5 as in the tree's own step.
if {$::env(STAGE) eq "6_final"} {
  read_spef $::env(LEVEL_DIR)/6_final.spef
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

lassign [lane_tree_latency $corner] lane_earliest lane_latest
set lanes [lane_pin_arrivals $corner]
set registers [flop_arrivals $corner]
if {[llength $lanes] == 0 || [llength $registers] == 0} {
  utl::error FLW 64 "no clock arrival at the lane pins or the registers at $corner"
}
set pin_first [tcl::mathfunc::min {*}[dict values $lanes]]
set pin_last [tcl::mathfunc::max {*}[dict values $lanes]]
set register_first [tcl::mathfunc::min {*}$registers]
set register_last [tcl::mathfunc::max {*}$registers]
set flat_first [expr {min($pin_first + $lane_earliest, $register_first)}]
set flat_last [expr {max($pin_last + $lane_latest, $register_last)}]

set handle [open $::env(LEVEL_DIR)/reports/$::env(STAGE)_clock_$corner.txt w]
puts $handle [format "%-24s %9s" "clock pin" "ps"]
dict for {lane time} $lanes {
  puts $handle [format "%-24s %9.1f" [string map {\\ ""} $lane] $time]
}
puts $handle ""
puts $handle [format "%-34s %9.1f" "top registers, earliest" $register_first]
puts $handle [format "%-34s %9.1f" "top registers, mean" [mean $registers]]
puts $handle [format "%-34s %9.1f" "top registers, latest" $register_last]
puts $handle [format "%-34s %9.1f %9.1f" "lane tree, view" $lane_earliest $lane_latest]
puts $handle [format "%-34s %9.1f" "flat insertion, latest" $flat_last]
puts $handle [format "%-34s %9.1f" "flat skew" [expr {$flat_last - $flat_first}]]
close $handle

set figures [dict create]
dict set figures lane_pin_min_ps [format %.1f $pin_first]
dict set figures lane_pin_max_ps [format %.1f $pin_last]
dict set figures register_min_ps [format %.1f $register_first]
dict set figures register_mean_ps [format %.1f [mean $registers]]
dict set figures register_max_ps [format %.1f $register_last]
dict set figures flat_insertion_ps [format %.1f $flat_last]
dict set figures flat_skew_ps [format %.1f [expr {$flat_last - $flat_first}]]
puts "clock $corner: $figures"
write_figures $::env(LEVEL_DIR)/reports/$::env(STAGE)_clock_$corner.json $figures
