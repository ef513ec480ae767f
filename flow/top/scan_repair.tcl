read_top_constraints
top_layers
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_DIR)/reports

# the enable tree and the new port wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -through [get_ports scan_out*] -format end -group_path_count 8 \
  > $reports/3_scan_ports.txt
report_checks -path_delay max -to [get_pins -hierarchical */SI] -group_path_count 8 -digits 1 \
  > $reports/3_scan_setup.txt
report_checks -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 5 -digits 1 \
  > $reports/3_scan_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/3_scan_drv.txt

set figures [stage_figures SS]
dict set figures chains [llength $::chain_lengths]
dict set figures longest_chain [tcl::mathfunc::max {*}$::chain_lengths]
dict set figures shortest_chain [tcl::mathfunc::min {*}$::chain_lengths]
puts "scan: $figures"
write_figures $reports/3_scan.json $figures
