# Clock trunk layers for laypnr, sourced by flow/route.tcl as PRE_GLOBAL_ROUTE_TCL
# set_routing_layers -clock leaves out the clock nets that end on clock gates, because laypnr takes a
# gate's clock pin for a sink. Buffers follow every gate, so those nets are trunk as well, and every trunk
# net gets the trunk layers here through set_net_routing, laypnr's own per-net range.

set block [ord::get_db_block]
set queue {}
foreach port $::env(CLOCK_PORTS) {
  lappend queue [[$block findBTerm $port] getNet]
}
set trunks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set reaches_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      set reaches_sink 1
    }
  }
  if {!$reaches_sink} {
    lappend trunks [get_nets [$net getName]]
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) $trunks
puts "Clock trunks: [llength $trunks] nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)"
