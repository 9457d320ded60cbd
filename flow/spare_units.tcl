# Units that get spare groups of their own, by the names of their registers
# The placement stage and the spare report read the same list. Each unit is found by the instances whose
# names match one of its patterns, and its place is the mean of theirs. A unit's full groups carry the
# flops that clocks lists, or where it lists none, two on the clock that most flops around them have.

set spare_units {
  ring_node {
    patterns {u_ring_node.* u_ring_node.u_core_side.cfg_* u_ring_node.u_core_side.snapshot_*}
    exclude {u_ring_node.u_core_side.g_counter*}
    groups 4
    clocks {clk_ring clk_ring clk_core}
  }
  pipeline_control {
    patterns {u_checker_pipeline.decode.t_* u_checker_pipeline.decode.slot_count* u_checker_pipeline.orders.?_slot*
      u_checker_pipeline.orders.?_set* u_checker_pipeline.edges.g_* u_checker_pipeline.graph.ev_*
      u_checker_pipeline.graph.sequence_count* u_ring_node.u_core_side.g_counter* u_ring_node.u_core_side.bump*}
    exclude {}
    groups 4
  }
  log {
    patterns {u_violation_log.*}
    exclude {}
    groups 4
  }
  fifo_control {
    patterns {u_trace_fifo.write_* u_trace_fifo.read_* u_trace_fifo.u_write_sync* u_trace_fifo.u_read_sync*
      u_trace_fifo.*_alive*}
    exclude {}
    groups 2
    clocks {clk_trace clk_trace clk_core}
  }
  order_forwarding {
    patterns {u_checker_pipeline.orders.?_tag* u_checker_pipeline.orders.state_group*}
    exclude {}
    groups 2
  }
}

# Spare cells within this distance of a unit's place count as that unit's
set spare_unit_reach 30.0

proc spare_unit_members {block patterns exclude} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend members $inst
    }
  }
  return $members
}
