# Spare trial: one register cloned into a spare flop of the ring node
# The spare report's bad copies of used spares need a layout whose fix used some. This trial gives the
# release's routed block one, as release 2.0's metal-only trial did, and is never released: its only
# reader is make spare-report-faults.
#
# The spare flops are clocked from the root trees, so the register to clone must not sit behind a clock
# gate. shadows_valid is taken because a spare flop of the ring node's own groups sits on its clock, its QN
# feeds several gates, and the 10 ns ring clock leaves room for a weaker driver and longer wires. The
# clone's D comes from the original's D net, so both hold the same value from the first clock edge of
# reset on. The loads nearest to the spare, half of them, move to the clone; the gate that makes the
# original's next state stays on the original.
set original [register u_ring_node.shadows_valid]
set clone [free_spare SDFHx1 $original]
untie $clone D [pin_net $original D]

set next_state [lindex [driver [pin_net $original D]] 0]
set candidates {}
foreach load [nearest_first [loads [pin_net $original QN]] $clone] {
  if {[lindex $load 0] ne $next_state} {
    lappend candidates $load
  }
}
foreach load [lrange $candidates 0 [expr {[llength $candidates] / 2 - 1}]] {
  move_pin {*}$load [pin_net $clone QN]
}

# One of the clone's loads through a spare inverter and a spare NAND2 with both inputs joined, so that the
# trial also has used spare gates. An inverter whose only input goes back on its tie net is a legal
# constant, so the bad copy of a tied input needs the gate with two inputs.
set clone_net [pin_net $clone QN]
set first [free_spare INVx1 $clone]
untie $first A $clone_net
reconnect $first Y [new_net trial_inverted]
set second [free_spare NAND2xp5 $first]
untie $second A trial_inverted
untie $second B trial_inverted
reconnect $second Y [new_net trial_restored]
set load [lindex [nearest_first [loads $clone_net] $second] 0]
if {[lindex $load 0] eq $first} {
  set load [lindex [nearest_first [loads $clone_net] $second] 1]
}
move_pin {*}$load trial_restored
