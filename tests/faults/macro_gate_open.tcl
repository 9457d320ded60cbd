# Bad copy of the routed database for the clock report, run in the router by make clock-report-fault
# FAULT_DB names the routed database and FAULT_OUT the copy to write. One FIFO write gate's enable moves to
# a spare group's high tie cell, so that the gate stays open on every edge. The macro's own enable is
# unchanged, so the ports behave as before and only the power shows the fault.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set gate [$block findInst {u_trace_fifo.u_low_half.u_write_gate.u_icg}]
if {$gate eq "NULL"} {
  error "the FIFO's low-half write gate is not in the database"
}
set tie ""
foreach inst [$block getInsts] {
  if {[string match spare_*_tiehix1* [$inst getName]]} {
    set tie $inst
    break
  }
}
if {$tie eq ""} {
  error "no spare high tie cell in the database"
}

# The spare groups are kept from repair, which this copy need not respect
$tie setDoNotTouch 0
set enable [$gate findITerm ENA]
$enable disconnect
set high [[$tie findITerm H] getNet]
if {$high eq "NULL"} {
  set high [odb::dbNet_create $block macro_gate_fault_high]
  [$tie findITerm H] connect $high
}
$enable connect $high
puts "Fault: [$gate getName] ENA now on [$high getName], from [$tie getName]"
write_db $::env(FAULT_OUT)
