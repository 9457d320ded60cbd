{
  "top": "marlow_mcc",
  "files": [
    "build/release-2.1/src/rtl/models/fakeram7_2048x39.sv",
    "build/release-2.1/src/rtl/models/fakeram_256x64.sv",
    "build/release-2.1/src/rtl/models/fakeregfile_128x64.sv",
    "build/release-2.1/src/rtl/sync_cell.sv",
    "build/release-2.1/src/rtl/clock_gate.sv",
    "build/release-2.1/src/rtl/sram_regfile_128x64.sv",
    "build/release-2.1/src/rtl/sram_2048x39.sv",
    "build/release-2.1/src/rtl/sram_256x64.sv",
    "build/release-2.1/src/rtl/trace_fifo.sv",
    "build/release-2.1/src/rtl/event_decode.sv",
    "build/release-2.1/src/rtl/order_table.sv",
    "build/release-2.1/src/rtl/store_table.sv",
    "build/release-2.1/src/rtl/edge_builder.sv",
    "build/release-2.1/src/rtl/graph_unit.sv",
    "build/release-2.1/src/rtl/checker_pipeline.sv",
    "build/release-2.1/src/rtl/violation_log.sv",
    "build/release-2.1/src/rtl/ring_core_side.sv",
    "build/release-2.1/src/rtl/revision_tie.sv",
    "build/release-2.1/src/rtl/ring_node.sv",
    "build/release-2.1/src/rtl/marlow_mcc.sv"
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
      "build/release-2.1/src/tb/ref_model.sv",
      "build/release-2.1/src/tb/litmus.sv",
      "build/release-2.1/src/tb/traffic.sv",
      "build/release-2.1/src/tb/marlow_mcc_tb.sv"
    ],
    "inc": ["build/release-2.1/src/tests/cases"],
    "data": ["build/release-2.1/src/tests/cases/litmus.svh"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=litmus_sc",
      "+test=litmus_tso",
      "+test=window",
      "+test=order_table",
      "+test=log",
      "+test=trace_errors",
      "+test=ring",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=reset_crossing",
      "+test=model_counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release-2.1/src/tb/ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_2048x39", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "events_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
