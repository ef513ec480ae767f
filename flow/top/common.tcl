source flow/lane/common.tcl

# kit cells and the lanes' own views, one corner each
proc read_top_corners {corners} {
  read_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(LANE_VIEWS)/rre_lane_$corner.lib
  }
}

# As at the lane, the scan enable is left free so that hold repair sees the
# shift paths. test_mode is left free too, so that repair buffers its fanout.
# The scan inputs keep their setup checks here, unlike the lane's, because the
# top's chains start and end 300 to 600 um from their ports and sign-off times
# those hops in mission mode.
proc read_top_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  foreach port [list $::env(SCAN_ENABLE_PORT) test_mode] {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
  # With scan_en free, the scan port gates would pass the chain ends, and the
  # lane chains' hops to the west edge would be timed against the mission
  # clock. In mission mode scan_en is 0 and each gate's output is constant
  # (sign-off's func mode propagates it); in shift the period is 10 ns, which
  # sign-off times. So the flow leaves setup through the gates untimed and
  # keeps their hold checks. The four-state run checks every scan_out at 0
  # in mission mode.
  set gates [get_pins -quiet {scan_in_gate_*/A scan_out_gate_*/A}]
  if {[llength $gates] > 0} {
    set_false_path -setup -through $gates
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc top_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
}

# Clock arrivals in ps at the lanes' clock pins and at the top's own flops,
# late paths at one corner, counted from the input of the tree's root buffer
# so that the port's driving cell is left out, as in the lanes' views.
proc root_arrival {corner} {
  set pins {}
  foreach iterm [[[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet] getITerms] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [tcl::mathfunc::min {*}[clock_arrivals $pins $corner]]
}

proc lane_pin_arrivals {corner} {
  sta::worst_slack -max
  set root [root_arrival $corner]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/$::env(CLOCK_PORT)]
      lappend arrivals [$inst getName] [expr {[lindex [clock_arrivals $pin $corner] 0] - $root}]
    }
  }
  return $arrivals
}

proc flop_arrivals {corner} {
  sta::worst_slack -max
  set root [root_arrival $corner]
  set pins [lmap flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {get_pins [get_full_name $flop]/CLK}]
  return [lmap time [clock_arrivals $pins $corner] {expr {$time - $root}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# earliest and latest register clock of the lane's tree in ps, from the
# clock tree arcs of its view at one corner
proc lane_tree_latency {corner} {
  set view [open $::env(LANE_VIEWS)/rre_lane_$corner.lib]
  set text [read $view]
  close $view
  set arcs {}
  foreach kind {min max} {
    set pattern "${kind}_clock_tree_path;\\s*cell_rise\[^v\]+values\\(\"(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 60 "the lane's $corner view has no ${kind}_clock_tree_path arc"
    }
    lappend arcs $value
  }
  if {[lindex $arcs 0] <= 0} {
    utl::error FLW 61 "the lane's $corner view gives no clock tree (min_clock_tree_path 0)"
  }
  return $arcs
}
