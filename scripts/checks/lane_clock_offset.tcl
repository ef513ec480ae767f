# fault: the clock buffers and gates of the first lane copy are twice as slow
# at the late corner, as if that copy's tree were built much longer
set lane [lindex [lsort -dictionary [lmap inst [get_cells -filter "ref_name == rre_lane" *] {get_full_name $inst}]] 0]
set tree {}
foreach pattern [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_GATE)] {
  set tree [concat $tree [get_cells -quiet -filter "ref_name == $pattern" $lane/*]]
}
if {[llength $tree] == 0} {
  error "lane_clock_offset: no clock cell inside $lane"
}
set_timing_derate -late -cell_delay 2.0 $tree
puts "lane_clock_offset: [llength $tree] clock cells of $lane are derated twice"
