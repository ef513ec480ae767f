# Fault for eco/check_wires.tcl: the ECO's final database with the wires of
# the register clock tree's root net (a net that the ECO does not change)
# removed, written to FAULT_DB.
read_db $::env(ECO_DB)
set net [[ord::get_db_block] findNet clknet_0_clk_regs]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  utl::error FLW 103 "the ECO's database has no routed net clknet_0_clk_regs"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(FAULT_DB)
