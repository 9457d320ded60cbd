// Checking pipeline: decode, table lookups, edge forming and graph insertion (stages D, T, C, E, G)
module checker_pipeline #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         cfg_tso,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         ev_valid,
  output logic         ev_unchecked,
  output logic [3:0]   ev_class,
  output logic [5:0]   ev_detail,
  output logic [31:0]  ev_seq,
  output logic [3:0]   ev_core,
  output logic [1:0]   ev_kind,
  output logic [15:0]  ev_addr
);

  // Stage T
  logic                 t_valid;
  logic                 t_lookup;
  logic                 t_table_access;
  logic [1:0]           t_kind;
  logic [3:0]           t_core;
  logic                 t_empty;
  logic [4:0]           t_error;
  logic                 t_initial;
  logic                 t_checked;
  logic                 t_unchecked;
  logic                 t_never_written;
  logic [3:0]           t_value_core;
  logic [6:0]           t_value_serial;
  logic [47:3]          t_address;
  logic [SLOT_BITS-1:0] t_slot;

  // Stage E
  logic [8:0]           e_location;
  logic                 e_hit;
  logic                 e_last_store_valid;
  logic [6:0]           e_last_store_slot;
  logic [6:0]           e_store_slot;
  logic                 e_address_mismatch;

  // Stage G
  logic                 g_valid;
  logic [SLOT_BITS-1:0] g_slot;
  logic [WINDOW-1:0]    g_predecessors;
  logic [WINDOW-1:0]    g_successors;
  logic [2:0]           g_class;
  logic [4:0]           g_detail;
  logic                 g_unchecked;
  logic [3:0]           g_core;
  logic [1:0]           g_kind;
  logic [15:0]          g_address;

  event_decode #(
    .WINDOW (WINDOW)
  ) decode (
    .clk             (clk),
    .clear           (clear),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .t_valid         (t_valid),
    .t_lookup        (t_lookup),
    .t_table_access  (t_table_access),
    .t_kind          (t_kind),
    .t_core          (t_core),
    .t_empty         (t_empty),
    .t_error         (t_error),
    .t_initial       (t_initial),
    .t_checked       (t_checked),
    .t_unchecked     (t_unchecked),
    .t_never_written (t_never_written),
    .t_value_core    (t_value_core),
    .t_value_serial  (t_value_serial),
    .t_address       (t_address),
    .t_slot          (t_slot)
  );

  order_table #(
    .WINDOW (WINDOW)
  ) orders (
    .clk                (clk),
    .clear              (clear),
    .scan_en            (scan_en),
    .t_lookup           (t_lookup),
    .t_kind             (t_kind),
    .t_address          (t_address),
    .t_slot             (t_slot),
    .e_location         (e_location),
    .e_hit              (e_hit),
    .e_last_store_valid (e_last_store_valid),
    .e_last_store_slot  (e_last_store_slot)
  );

  store_table #(
    .WINDOW (WINDOW)
  ) stores (
    .clk                (clk),
    .clear              (clear),
    .scan_en            (scan_en),
    .t_table_access     (t_table_access),
    .t_kind             (t_kind),
    .t_value_core       (t_value_core),
    .t_value_serial     (t_value_serial),
    .t_address          (t_address[34:3]),
    .t_slot             (t_slot),
    .e_store_slot       (e_store_slot),
    .e_address_mismatch (e_address_mismatch)
  );

  edge_builder #(
    .WINDOW (WINDOW)
  ) edges (
    .clk                (clk),
    .clear              (clear),
    .scan_en            (scan_en),
    .cfg_tso            (cfg_tso),
    .t_valid            (t_valid),
    .t_kind             (t_kind),
    .t_core             (t_core),
    .t_empty            (t_empty),
    .t_error            (t_error),
    .t_initial          (t_initial),
    .t_checked          (t_checked),
    .t_unchecked        (t_unchecked),
    .t_never_written    (t_never_written),
    .t_value_core       (t_value_core),
    .t_value_serial     (t_value_serial),
    .t_address          (t_address[18:3]),
    .t_slot             (t_slot),
    .e_location         (e_location),
    .e_hit              (e_hit),
    .e_last_store_valid (e_last_store_valid),
    .e_last_store_slot  (e_last_store_slot),
    .e_store_slot       (e_store_slot),
    .e_address_mismatch (e_address_mismatch),
    .g_valid            (g_valid),
    .g_slot             (g_slot),
    .g_predecessors     (g_predecessors),
    .g_successors       (g_successors),
    .g_class            (g_class),
    .g_detail           (g_detail),
    .g_unchecked        (g_unchecked),
    .g_core             (g_core),
    .g_kind             (g_kind),
    .g_address          (g_address)
  );

  graph_unit #(
    .WINDOW (WINDOW)
  ) graph (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .g_valid        (g_valid),
    .g_slot         (g_slot),
    .g_predecessors (g_predecessors),
    .g_successors   (g_successors),
    .g_class        (g_class),
    .g_detail       (g_detail),
    .g_unchecked    (g_unchecked),
    .g_core         (g_core),
    .g_kind         (g_kind),
    .g_address      (g_address),
    .ev_valid       (ev_valid),
    .ev_unchecked   (ev_unchecked),
    .ev_class       (ev_class),
    .ev_detail      (ev_detail),
    .ev_seq         (ev_seq),
    .ev_core        (ev_core),
    .ev_kind        (ev_kind),
    .ev_addr        (ev_addr)
  );

endmodule
