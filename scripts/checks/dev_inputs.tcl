source flow/liberty.tcl
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
