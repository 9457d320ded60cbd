# Metal 1 trial: revision 2, and one register cloned into a spare flop

# Revision 1 to 2
# Bit 0 goes low and bit 1 goes high. Each net is taken over by the tie cell of the other value beside
# its own, whose output is left open.
drive [pin_net {u_ring_node.u_revision.g_bit[0].g_high.u_tie} H] spare_revision_0 L
drive [pin_net {u_ring_node.u_revision.g_bit[1].g_low.u_tie} L] spare_revision_1 H

# Clone of shadows_valid
# The spare flops are clocked from the root trees, so the register to clone must not sit behind a clock
# gate, and only about 170 registers do not. We take shadows_valid because a spare flop of the ring node's
# own groups sits on its clock, its QN feeds seven gates (STATUS and the counter reads, which the ring
# test reads back), and the 10 ns ring clock leaves room for a weaker driver and longer wires.
# The clone's D comes from the original's D net, so from the first clock edge of reset on both hold the
# same value. The loads nearest to the spare, half of them, move to the clone. The gate that makes the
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
