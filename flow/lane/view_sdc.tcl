source flow/liberty.tcl
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final.spef
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# The view's constraints leave out every driving cell. write_timing_model
# would count one on the clock port into every arc; on the data inputs, each
# view is written at a given input transition instead (flow/lane/timing_model.tcl),
# and the views are merged into tables over that transition.
set written $::env(LEVEL_DIR)/views/$::env(LEVEL)_$::env(CORNER).written.sdc
write_sdc $written
set source [open $written]
set handle [open $::env(LEVEL_DIR)/views/$::env(LEVEL)_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  puts $handle $line
}
close $handle
close $source
file delete $written
