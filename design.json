{
  "top": "marlow_mcc",
  "files": [
    "rtl/models/fakeram7_2048x39.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/trace_fifo.sv",
    "rtl/event_decode.sv",
    "rtl/order_table.sv",
    "rtl/store_table.sv",
    "rtl/edge_builder.sv",
    "rtl/graph_unit.sv",
    "rtl/checker_pipeline.sv",
    "rtl/violation_log.sv",
    "rtl/ring_core_side.sv",
    "rtl/revision_tie.sv",
    "rtl/ring_node.sv",
    "rtl/marlow_mcc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_trace", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_trace_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "marlow_mcc_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/litmus.sv",
      "tb/traffic.sv",
      "tb/marlow_mcc_tb.sv"
    ],
    "inc": ["tests/cases"],
    "data": ["tests/cases/litmus.svh"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=5",
      "+test=litmus_sc +revision=5",
      "+test=litmus_tso +revision=5",
      "+test=window +revision=5",
      "+test=order_table +revision=5",
      "+test=log +revision=5",
      "+test=trace_errors +revision=5",
      "+test=ring +revision=5",
      "+test=resets_alone +revision=5",
      "+test=resets_together +revision=5",
      "+test=reset_crossing +revision=5",
      "+test=model_counterexamples +revision=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_2048x39", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "events_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
