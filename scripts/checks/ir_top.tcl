source flow/liberty.tcl
read_liberty $::env(LANE_LIB)
read_db $::env(DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)
set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out

# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# peak workload: data inputs toggle at the rate of streaming channel data, test and reset hold still
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
set_power_activity -input_ports [get_ports {rst_n scan_en test_mode scan_in*}] -activity 0

# The solver adds the power set here to each instance's own Liberty power, so
# the top's cells get the scale's excess over their own, and each lane its
# scaled peak less whatever its view carries.
set scale $::env(POWER_SCALE)
set lane_power $::env(LANE_POWER)
set scene [sta::cmd_scene]
set top_power 0.0
set dbu [$block getDbUnitsPerMicron]
set lanes [open $out/lanes.csv w]
puts $lanes "lane,orient,x_min,y_min,x_max,y_max"
foreach inst [get_cells *] {
  set own [lindex [sta::instance_power $inst $scene] 3]
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {[get_property $inst ref_name] eq "rre_lane"} {
    set extra [expr {$scale * $lane_power - $own}]
    set box [$db_inst getBBox]
    puts $lanes [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name [$db_inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } else {
    set extra [expr {($scale - 1) * $own}]
    set top_power [expr {$top_power + $own}]
  }
  set_pdnsim_inst_power -inst $name -power $extra
}
close $lanes

# each bump's pad outline on M9 as a source
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(VSRC_DIR)/$net.vsrc -voltage_file $out/top_$net.csv
}

set handle [open $out/top_power.json w]
puts $handle [format {{"top_power_mw": %.3f, "lane_power_mw": %.3f, "scale": %s, "supply_v": %s}} \
  [expr {$top_power * 1e3}] [expr {$lane_power * 1e3}] $scale $::env(SUPPLY)]
close $handle
