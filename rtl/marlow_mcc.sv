// Memory-consistency checker, top level
module marlow_mcc #(
  parameter int WINDOW = 73
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_trace,
  input  logic         rst_trace_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         trace_valid,
  output logic         trace_ready,
  input  logic [127:0] trace_data,
  output logic         viol_valid,
  input  logic         viol_ready,
  output logic [63:0]  viol_data,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_reset_n;
  logic         trace_reset_n;
  logic         ring_reset_n;
  logic         core_reset;
  logic         trace_reset;
  logic         ring_reset;

  logic         core_clear;
  logic         restart;
  logic         cfg_enable;
  logic         cfg_tso;
  logic         cfg_restart;
  logic         core_halted;

  logic         record_valid;
  logic [127:0] record_data;

  logic         ev_valid;
  logic         ev_unchecked;
  logic [3:0]   ev_class;
  logic [5:0]   ev_detail;
  logic [31:0]  ev_seq;
  logic [3:0]   ev_core;
  logic [1:0]   ev_kind;
  logic [15:0]  ev_addr;
  logic         drop;

  logic [7:0]   unused_scan_in;

  // Reset synchronizers
  sync_cell u_core_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (rst_core_n),
    .q     (core_reset_n)
  );

  sync_cell u_trace_reset_sync (
    .clk   (clk_trace),
    .reset (1'b0),
    .d     (rst_trace_n),
    .q     (trace_reset_n)
  );

  sync_cell u_ring_reset_sync (
    .clk   (clk_ring),
    .reset (1'b0),
    .d     (rst_ring_n),
    .q     (ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign trace_reset = !trace_reset_n;
  assign ring_reset = !ring_reset_n;

  // Trace input
  trace_fifo u_trace_fifo (
    .clk_trace   (clk_trace),
    .trace_reset (trace_reset),
    .trace_valid (trace_valid),
    .trace_ready (trace_ready),
    .trace_data  (trace_data),
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .pop_enable  (cfg_enable && !core_halted),
    .out_valid   (record_valid),
    .out_data    (record_data),
    .core_clear  (core_clear),
    .scan_en     (scan_en)
  );

  // Checking pipeline
  assign restart = core_reset || core_clear || cfg_restart;

  checker_pipeline #(
    .WINDOW (WINDOW)
  ) u_checker_pipeline (
    .clk          (clk_core),
    .clear        (restart),
    .scan_en      (scan_en),
    .cfg_tso      (cfg_tso),
    .in_valid     (record_valid),
    .in_data      (record_data),
    .ev_valid     (ev_valid),
    .ev_unchecked (ev_unchecked),
    .ev_class     (ev_class),
    .ev_detail    (ev_detail),
    .ev_seq       (ev_seq),
    .ev_core      (ev_core),
    .ev_kind      (ev_kind),
    .ev_addr      (ev_addr)
  );

  // Violation output
  violation_log u_violation_log (
    .clk        (clk_core),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .ev_valid   (ev_valid),
    .ev_class   (ev_class),
    .ev_detail  (ev_detail),
    .ev_seq     (ev_seq),
    .ev_core    (ev_core),
    .ev_kind    (ev_kind),
    .ev_addr    (ev_addr),
    .viol_valid (viol_valid),
    .viol_ready (viol_ready),
    .viol_data  (viol_data),
    .drop       (drop)
  );

  // Register ring
  ring_node #(
    .WINDOW (WINDOW)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (ring_node_id),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .core_halted    (core_halted),
    .cfg_tso        (cfg_tso),
    .cfg_restart    (cfg_restart),
    .ev_valid       (ev_valid),
    .ev_unchecked   (ev_unchecked),
    .ev_class       (ev_class),
    .drop           (drop)
  );

  // Scan chains are stitched after placement
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
