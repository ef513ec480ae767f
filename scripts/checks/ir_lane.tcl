source flow/liberty.tcl
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out

# Activity is zeroed because the solver adds each cell's own Liberty power to
# the power set here, which leaves only leakage on top.
set_power_activity -global -density 0
set_power_activity -input -density 0

# estimated peak spread over the cell area, every macro accessed in every cycle
set scale $::env(POWER_SCALE)
set logic_power [expr {$::env(LOGIC_MW) * 1e-3}]
set macro_power [expr {$::env(MACRO_MW) * 1e-3}]
set cell_area 0.0
set macros 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $macro_power}]
    incr macros
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set power [expr {$logic_power * [$master getWidth] * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}

# static drop, fed at the lane's M6 supply pins
set supply ""
foreach net {VDD VSS} {
  tee -variable log [list analyze_power_grid -net $net -voltage_file $out/lane_$net.csv]
  if {$net eq "VDD"} {
    regexp {Supply voltage\s*:\s*(\S+)} $log -> supply
  }
}
if {$supply eq ""} {
  error "ir_lane: the solver reported no supply voltage"
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/lane_power.json w]
puts $handle [format {{"power_mw": %.3f, "macros": %d, "scale": %s, "supply_v": %s, "width_um": %.3f, "height_um": %.3f}} \
  [expr {($logic_power + $macros * $macro_power) * 1e3}] $macros $scale $supply \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $handle
