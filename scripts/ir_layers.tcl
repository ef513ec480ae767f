# Survey of where the top's static drop on one net builds up: the solver run
# under the bump array, first at the kit's sheet resistances and then with
# each group of layers at half its resistance. Each lane draws IR_LANE_POWER
# and the top's cells their own Liberty power. A survey, not a check: it
# passes or fails nothing. Run from the repository with the top's
# environment and IR_DATABASE, IR_NET and IR_LANE_POWER (W) set, as
# `make ir-layers` does.
source flow/liberty.tcl
read_liberty $::env(LANE_VIEWS)/rre_lane_TT.lib
read_db $::env(IR_DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ohms a square from the platform's per-micron values at each layer's
# minimum width, M8 and M9 from the extraction rules, ohms a cut for vias
set sheet {}
foreach {layer per_um} {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311 M8 8.4 M9 8.9} {
  dict set sheet $layer [expr {$per_um * [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  dict set sheet $via $ohms
}

set_power_activity -input -activity $::env(TOP_INPUT_ACTIVITY)
set_power_activity -input_ports [get_ports {rst_n scan_en test_mode scan_in*}] -activity 0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "rre_lane"} {
    set own [lindex [sta::instance_power $inst $scene] 3]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$::env(IR_LANE_POWER) - $own}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

set net $::env(IR_NET)
foreach {name halved} {
  kit {}
  M8-M9 {M8 M9 V8}
  M7 {M7 V6 V7}
  M1-M6 {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
} {
  dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance [expr {$layer in $halved ? $ohms / 2 : $ohms}]
  }
  tee -variable log [list analyze_power_grid -net $net -vsrc [file dirname $::env(IR_DATABASE)]/$net.vsrc]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> drop]} {
    error "ir-layers: no worst drop in the solver's report"
  }
  puts [format "ir-layers: %s %-6s halved: worst drop %.2f mV, %.3f%%" $net $name [expr {$drop * 1e3}] \
    [expr {$drop / $::env(TOP_SUPPLY) * 100}]]
}
