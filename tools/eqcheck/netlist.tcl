# Netlist of the placed design for eqcheck: no tap cells, and no scan outputs, which the RTL ties low

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(EQUIV_NETLIST)
