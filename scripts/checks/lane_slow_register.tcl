# fault: the register that starts the worst path within the first lane copy
# is twenty times slower at the late corner
set lane [lindex [lsort -dictionary [lmap inst [get_cells -filter "ref_name == rre_lane" *] {get_full_name $inst}]] 0]
set registers {}
foreach register [all_registers -cells] {
  if {[string first $lane/ [get_full_name $register]] == 0} {
    lappend registers $register
  }
}
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[string first $lane/ [get_full_name $pin]] == 0} {
    lappend endpoints $pin
  }
}
set paths [find_timing_paths -path_delay max -from $registers -to $endpoints -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
  error "lane_slow_register: no timed path runs inside $lane"
}
set register [[get_property [lindex $paths 0] startpoint] instance]
set_timing_derate -late -cell_delay 20 $register
puts "lane_slow_register: [get_full_name $register] is derated 20 times"
