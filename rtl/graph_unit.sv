// Graph unit, stage G. We keep the window's order graph as its transitive closure, one row of
// flops per slot, where row i has bit j set when slot i reaches slot j. In one cycle the event in G
// finds its ancestors and descendants, reports a cycle when the two sets meet, and is inserted with
// the closure updated. The event that it evicts from its slot loses its row and column in the same
// cycle, and the record of the event leaves on the ev_* outputs.
module graph_unit #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 g_valid,
  input  logic [SLOT_BITS-1:0] g_slot,
  input  logic [WINDOW-1:0]    g_predecessors,
  input  logic [WINDOW-1:0]    g_successors,
  input  logic [2:0]           g_class,
  input  logic [4:0]           g_detail,
  input  logic                 g_unchecked,
  input  logic [3:0]           g_core,
  input  logic [1:0]           g_kind,
  input  logic [15:0]          g_address,
  output logic                 ev_valid,
  output logic                 ev_unchecked,
  output logic [3:0]           ev_class,
  output logic [5:0]           ev_detail,
  output logic [31:0]          ev_seq,
  output logic [3:0]           ev_core,
  output logic [1:0]           ev_kind,
  output logic [15:0]          ev_addr
);

  localparam logic [2:0] CLASS_CYCLE = 3'd1;

  logic [WINDOW-1:0] reach [WINDOW];
  logic [WINDOW-1:0] reach_column [WINDOW];
  logic [WINDOW-1:0] next_reach [WINDOW];
  logic [WINDOW-1:0] own_slot;

  for (genvar row = 0; row < WINDOW; row++) begin : transpose
    assign own_slot[row] = g_slot == SLOT_BITS'(row);
    for (genvar column = 0; column < WINDOW; column++) begin : bit_select
      assign reach_column[column][row] = reach[row][column];
    end
  end

  // Ancestors and descendants
  logic [WINDOW-1:0] ancestor;
  logic [WINDOW-1:0] descendant;
  logic [WINDOW-1:0] ancestors;
  logic [WINDOW-1:0] descendants;
  logic              cycle;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : closure
    assign ancestor[slot] = g_predecessors[slot] || |(reach[slot] & g_predecessors);
    assign descendant[slot] = g_successors[slot] || |(reach_column[slot] & g_successors);
  end

  // The evicted event can still reach or be reached through its old row and column, so its bit
  // is dropped before the update. The cycle test skips that mask to save the slot decode on the
  // loop: if the evicted event lay on a cycle, the closure already joins the successor that reaches
  // it to the predecessor that it reaches, so the result is the same.
  assign ancestors = ancestor & ~own_slot;
  assign descendants = descendant & ~own_slot;
  assign cycle = |(ancestor & descendant);

  // Closure update
  // Row k becomes the descendants, column k the ancestors, and every other bit ORs in
  // ancestors x descendants. On a cycle only column k is written, so the closure stays acyclic.
  // The clear is folded into the row terms so that each bit is a single AND-OR.
  logic [WINDOW-1:0] row_keep;
  logic [WINDOW-1:0] row_grow;
  logic [WINDOW-1:0] column_set;

  assign row_keep = ~own_slot & {WINDOW{!clear}};
  assign row_grow = (ancestors | own_slot) & {WINDOW{!cycle && !clear}};
  assign column_set = ancestors & {WINDOW{!clear}};

  for (genvar row = 0; row < WINDOW; row++) begin : matrix_row
    logic              row_clock;
    logic [WINDOW-1:0] row_bits;

    assign next_reach[row] = reach[row] & ~own_slot & {WINDOW{row_keep[row]}}
                           | descendants & {WINDOW{row_grow[row]}}
                           | own_slot & {WINDOW{column_set[row]}};

    clock_gate row_gate (
      .clk         (clk),
      .enable      (g_valid || clear),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_bits <= next_reach[row];
    end

    assign reach[row] = row_bits;
  end

  // Checked as a step rather than as a state, so that it holds from any power-up contents. With the
  // clear zeroing the matrix it means the closure never holds a cycle.
  always @(posedge clk) begin
    if (g_valid && !clear) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        assert (reach[slot][slot] || !next_reach[slot][slot]);
      end
    end
  end

  // Event record
  // Events leave G in arrival order and none is dropped between D and G, so the sequence number
  // is counted here, where records leave, instead of being carried down the pipeline.
  logic [31:0] sequence_count;
  logic        record_clock;

  clock_gate record_gate (
    .clk         (clk),
    .enable      (g_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (clear) begin
      sequence_count <= '0;
    end else begin
      sequence_count <= sequence_count + 32'd1;
    end
  end

  // Classes run to 5 and detail holds the five trace error bits, so the top bits are constant.
  always_ff @(posedge record_clock) begin
    ev_seq <= sequence_count;
    ev_class[2:0] <= g_class != '0 ? g_class : (cycle ? CLASS_CYCLE : '0);
    ev_detail[4:0] <= g_detail;
    ev_unchecked <= g_unchecked;
    ev_core <= g_core;
    ev_kind <= g_kind;
    ev_addr <= g_address;
  end

  always_ff @(posedge clk) begin
    ev_valid <= g_valid && !clear;
  end

  assign ev_class[3] = 1'b0;
  assign ev_detail[5] = 1'b0;

endmodule
