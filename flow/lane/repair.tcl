# Extraction after routing reads far more slew than global routing on the
# long nets from the memories' read registers, and scan flip-flops may not be
# resized. A buffer beside the flip-flop drives the loads whose slew lies
# within margin percent of the limit. Returns the nets and their loads.
proc buffer_far_loads {margin prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set limit [expr {$::env(SLEW_LIMIT_PS) * (1.0 - $margin / 100.0)}]
  set far {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set output [get_pins [get_full_name $flop]/QN]
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] == 0} {
      continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max] > $limit} {
        lappend loads [get_full_name $pin]
      }
    }
    if {[llength $loads] > 0} {
      dict set far [get_full_name $net] [list $loads [[[sta::sta_to_db_pin $output] getInst] getLocation]]
    }
  }
  set index 0
  dict for {name entry} $far {
    lassign $entry loads location
    lassign $location x y
    incr index
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $name -load_pins $loads \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  puts "[dict size $far] scan flip-flop nets with slow loads buffered"
  return $far
}

# A few registers beside the memories' address pins hang on an upper net of
# the clock tree, over 100 um from its driver, and get a slow edge. A clock
# buffer beside them takes them off that net. Returns the nets and sinks.
proc buffer_slow_clock_sinks {prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(CLOCK_SINK_SLEW_PS)} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  set index 0
  dict for {name sinks} $slow {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [[[sta::sta_to_db_pin [get_pins $sink]] getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x / $dbu / [llength $sinks]}]
      set y [expr {$y + $sink_y / $dbu / [llength $sinks]}]
    }
    incr index
    insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -net $name -load_pins $sinks \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index -location [list $x $y]
  }
  puts "[llength [concat {*}[dict values $slow]]] clock pins over $::env(CLOCK_SINK_SLEW_PS) ps given [dict size $slow] buffers"
  return $slow
}
