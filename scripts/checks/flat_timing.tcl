set corner $::env(CORNER)
set mode $::env(RRE_MODE)
set out $::env(OUT_DIR)
file mkdir $out
set name ${corner}_$mode

suppress_msg 1212
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
sta::set_thread_count $::env(THREADS)

# netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rre_top
set lanes [get_cells -filter "ref_name == rre_lane" *]
if {[llength $lanes] == 0} {
  error "flat_timing: no rre_lane instance in $::env(TOP_NETLIST)"
}
set lane_names [lsort -dictionary [lmap lane $lanes {get_full_name $lane}]]

# parasitics, the top's and one copy of the lane's for every instance
read_spef $::env(TOP_SPEF)
foreach lane $lane_names {
  read_spef -path $lane $::env(LANE_SPEF)
}

# A driver whose net has no load (an unused input bit, a clock tree's dummy
# load) has nothing to annotate and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  if {[get_pins -quiet $pin_name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  } elseif {[get_ports -quiet $pin_name] ne ""} {
    set net [get_nets -quiet $pin_name]
  } else {
    error "flat_timing: unparsed line in the annotation report: $line"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unannotated $pin_name
  }
}

# constraints
# The memory derate is repeated here because only the lane's own constraints carry it.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
if {[info exists ::env(FAULT_TCL)] && $::env(FAULT_TCL) ne ""} {
  source $::env(FAULT_TCL)
}

# whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.txt
report_tns -digits 1 >> $out/${name}_setup.txt

# paths across the lane boundary
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_inputs [lsearch -all -inline -not -regexp [lmap pin $lane_inputs {get_full_name $pin}] {/clk$}]
set lane_outputs [lmap pin [get_pins -of_objects $lanes -filter "direction == output"] {get_full_name $pin}]
set boundary {}
foreach {group pins} [list into_lanes $lane_inputs out_of_lanes $lane_outputs] {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through [get_pins $pins] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "flat_timing: no $side path $group"
    }
    dict set boundary ${group}_${side} [get_property [lindex $paths 0] slack]
    report_checks -path_delay $delay -through [get_pins $pins] -group_path_count 5 -digits 1 \
      > $out/${name}_${group}_$side.txt
  }
}

# endpoints inside each lane copy
set inside {}
foreach pin [all_registers -data_pins] {
  set pin_name [get_full_name $pin]
  foreach lane $lane_names {
    if {[string first $lane/ $pin_name] == 0} {
      dict lappend inside $lane $pin
    }
  }
}
set lane_slack {}
foreach lane $lane_names {
  if {![dict exists $inside $lane]} {
    error "flat_timing: no register inside $lane"
  }
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to [dict get $inside $lane] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "flat_timing: no $side path ends inside $lane"
    }
    dict set lane_slack $lane $side [get_property [lindex $paths 0] slack]
  }
}

# Clock arrival of the rising edge at every register and memory clock pin,
# late paths only, counted from the edge at clk. Clock gates are not sinks.
proc late_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

set arrivals [open $out/${name}_clock_pins.csv w]
puts $arrivals "group,pin,arrival_ps"
set groups {}
set missing {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set pin_name [get_full_name $pin]
  set group top
  foreach lane $lane_names {
    if {[string first $lane/ $pin_name] == 0} {
      set group $lane
    }
  }
  if {[string match fakeram* $cell]} {
    set group "$group memories"
  }
  set time [late_arrival $pin]
  if {$time eq ""} {
    lappend missing $pin_name
    continue
  }
  dict lappend groups $group $time
  puts $arrivals "$group,$pin_name,[format %.1f $time]"
}
close $arrivals

# arrival at each lane's clock pin, taken at the cells that it feeds inside the lane
set lane_pins {}
foreach lane $lane_names {
  set latest ""
  set connected [[get_pins $lane/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [string first $lane/ [get_full_name $pin]] == 0} {
      set time [late_arrival $pin]
      if {$time ne "" && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
  }
  $connected finish
  if {$latest eq ""} {
    error "flat_timing: no clock arrival at $lane/clk"
  }
  dict set lane_pins $lane $latest
}

# figures for the judge
proc quoted {text} {
  return "\"[string map {\\ {} \" {}} $text]\""
}

set handle [open $out/$name.json w]
puts $handle "\{"
puts $handle "  \"corner\": [quoted $corner], \"mode\": [quoted $mode],"
puts $handle "  \"lanes\": \[[join [lmap lane $lane_names {quoted $lane}] {, }]\],"
puts $handle "  \"unannotated_drivers\": [llength $unannotated],"
puts $handle "  \"unannotated_example\": [quoted [lindex $unannotated 0]],"
puts $handle [format "  \"setup_wns_ps\": %.1f, \"setup_tns_ps\": %.1f, \"hold_wns_ps\": %.1f, \"hold_tns_ps\": %.1f," \
  $setup_wns $setup_tns $hold_wns $hold_tns]
set fields {}
dict for {key slack} $boundary {
  lappend fields [format "\"%s_ps\": %.1f" $key $slack]
}
puts $handle "  \"boundary\": \{[join $fields {, }]\},"
set fields {}
dict for {lane slacks} $lane_slack {
  lappend fields [format "%s: \{\"setup_ps\": %.1f, \"hold_ps\": %.1f\}" [quoted $lane] \
    [dict get $slacks setup] [dict get $slacks hold]]
}
puts $handle "  \"lane_endpoints\": \{[join $fields {, }]\},"
set fields {}
dict for {lane time} $lane_pins {
  lappend fields [format "%s: %.1f" [quoted $lane] $time]
}
puts $handle "  \"lane_clock_pin_ps\": \{[join $fields {, }]\},"
puts $handle "  \"clock_pins_without_arrival\": [llength $missing],"
set fields {}
dict for {group times} $groups {
  lappend fields [format "%s: \{\"count\": %d, \"min_ps\": %.1f, \"max_ps\": %.1f\}" [quoted $group] \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts $handle "  \"clock\": \{\n    [join $fields ",\n    "]\n  \}"
puts $handle "\}"
close $handle
puts "flat_timing: $name done"
