# One view of the lane at one corner, with every data input at the
# transition VIEW_SLEW_PS; the clock port is left without a driving cell or
# transition. flow/lane/view_merge.py merges the views of each corner.
source flow/liberty.tcl
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final.spef
read_sdc $::env(LEVEL_DIR)/views/$::env(LEVEL)_$::env(CORNER).sdc

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $::env(CLOCK_PORT)} {
    lappend data_inputs $port
  }
}
set_input_transition $::env(VIEW_SLEW_PS) $data_inputs

set name $::env(LEVEL)_$::env(CORNER)
write_timing_model -library_name $name -cell_name $::env(LEVEL) \
  $::env(LEVEL_DIR)/views/${name}_slew$::env(VIEW_SLEW_PS).lib
