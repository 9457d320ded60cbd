// Edge builder, stage E. We keep one record per window slot and form, for the event in E, its
// predecessor and successor masks over the slots. An older event is found by ownership of its slot,
// never by sequence number: it counts only while the slot still holds an event of the expected core,
// kind, serial or location. Records are written at the end of E, so the next event already sees this
// one, and the slot that this event takes is dropped from its own masks.
module edge_builder #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 cfg_tso,
  input  logic                 t_valid,
  input  logic [1:0]           t_kind,
  input  logic [3:0]           t_core,
  input  logic                 t_empty,
  input  logic [4:0]           t_error,
  input  logic                 t_initial,
  input  logic                 t_checked,
  input  logic                 t_unchecked,
  input  logic                 t_never_written,
  input  logic [3:0]           t_value_core,
  input  logic [6:0]           t_value_serial,
  input  logic [18:3]          t_address,
  input  logic [SLOT_BITS-1:0] t_slot,
  input  logic [8:0]           e_location,
  input  logic                 e_hit,
  input  logic                 e_last_store_valid,
  input  logic [6:0]           e_last_store_slot,
  input  logic [6:0]           e_store_slot,
  input  logic                 e_address_mismatch,
  output logic                 g_valid,
  output logic [SLOT_BITS-1:0] g_slot,
  output logic [WINDOW-1:0]    g_predecessors,
  output logic [WINDOW-1:0]    g_successors,
  output logic [2:0]           g_class,
  output logic [4:0]           g_detail,
  output logic                 g_unchecked,
  output logic [3:0]           g_core,
  output logic [1:0]           g_kind,
  output logic [15:0]          g_address
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;
  localparam logic [1:0] KIND_EMPTY = 2'd3;

  localparam logic [2:0] CLASS_COHERENCE = 3'd2;
  localparam logic [2:0] CLASS_NEVER_WRITTEN = 3'd3;
  localparam logic [2:0] CLASS_OTHER_ADDRESS = 3'd4;
  localparam logic [2:0] CLASS_TRACE_ERROR = 3'd5;

  // Event fields through C to E
  localparam int FIELD_BITS = 43 + SLOT_BITS;

  logic                  c_valid;
  logic                  e_valid;
  logic [FIELD_BITS-1:0] c_fields;
  logic [FIELD_BITS-1:0] e_fields;
  logic                  c_clock;
  logic                  e_clock;

  logic [1:0]            e_kind;
  logic [3:0]            e_core;
  logic                  e_empty;
  logic [4:0]            e_error;
  logic                  e_initial;
  logic                  e_checked;
  logic                  e_unchecked;
  logic                  e_never_written;
  logic [3:0]            e_value_core;
  logic [6:0]            e_value_serial;
  logic [18:3]           e_address;
  logic [SLOT_BITS-1:0]  e_slot;

  clock_gate c_gate (
    .clk         (clk),
    .enable      (t_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (c_clock)
  );

  clock_gate e_gate (
    .clk         (clk),
    .enable      (c_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (e_clock)
  );

  always_ff @(posedge clk) begin
    c_valid <= t_valid && !clear;
    e_valid <= c_valid && !clear;
  end

  always_ff @(posedge c_clock) begin
    c_fields <= {t_kind, t_core, t_empty, t_error, t_initial, t_checked, t_unchecked, t_never_written,
                 t_value_core, t_value_serial, t_address, t_slot};
  end

  always_ff @(posedge e_clock) begin
    e_fields <= c_fields;
  end

  assign {e_kind, e_core, e_empty, e_error, e_initial, e_checked, e_unchecked, e_never_written,
          e_value_core, e_value_serial, e_address, e_slot} = e_fields;

  // Event in E
  logic e_load;
  logic e_store;
  logic e_fence;
  logic e_located;
  logic e_other_address;
  logic e_load_edges;
  logic e_evict;

  assign e_load = !e_empty && e_kind == KIND_LOAD;
  assign e_store = !e_empty && e_kind == KIND_STORE;
  assign e_fence = !e_empty && e_kind == KIND_FENCE;
  assign e_located = e_load || e_store;
  assign e_other_address = e_checked && e_address_mismatch;
  assign e_load_edges = e_initial || e_checked && !e_address_mismatch;
  assign e_evict = e_located && !e_hit;

  // Slot records
  logic [1:0]        record_kind [WINDOW];
  logic [3:0]        record_core [WINDOW];
  logic [6:0]        record_serial [WINDOW];
  logic [8:0]        record_location [WINDOW];
  logic [WINDOW-1:0] record_tagged;
  logic [WINDOW-1:0] record_live;
  logic [WINDOW-1:0] record_last;

  // Per-slot compares
  logic [WINDOW-1:0] own_slot;
  logic [WINDOW-1:0] store_slot;
  logic [WINDOW-1:0] last_store_slot;
  logic [WINDOW-1:0] after_store;
  logic [WINDOW-1:0] before_own;
  logic [WINDOW-1:0] is_load;
  logic [WINDOW-1:0] is_store;
  logic [WINDOW-1:0] same_core;
  logic [WINDOW-1:0] same_kind;
  logic [WINDOW-1:0] same_location;
  logic [WINDOW-1:0] named_store;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : compare
    assign own_slot[slot] = e_slot == SLOT_BITS'(slot);
    assign store_slot[slot] = e_store_slot == 7'(slot);
    assign last_store_slot[slot] = e_last_store_slot == 7'(slot);
    /* verilator lint_off UNSIGNED */
    /* verilator lint_off CMPCONST */
    assign after_store[slot] = 7'(slot) > e_store_slot;
    assign before_own[slot] = SLOT_BITS'(slot) < e_slot;
    /* verilator lint_on CMPCONST */
    /* verilator lint_on UNSIGNED */
    assign is_load[slot] = record_kind[slot] == KIND_LOAD;
    assign is_store[slot] = record_kind[slot] == KIND_STORE;
    assign same_core[slot] = record_core[slot] == e_core;
    assign same_kind[slot] = record_kind[slot] == e_kind;
    assign same_location[slot] = record_tagged[slot] && record_location[slot] == e_location;
    assign named_store[slot] = is_store[slot] && record_core[slot] == e_value_core
                             && record_serial[slot] == e_value_serial;
  end

  // Program order
  // In TSO a load may pass its own core's stores, so no store-to-load edge is formed.
  logic [WINDOW-1:0] program_order;

  always_comb begin
    program_order = '0;
    if (e_located || e_fence) begin
      program_order = record_last & same_core;
    end
    if (e_load && cfg_tso) begin
      program_order = program_order & ~is_store;
    end
  end

  // Reads-from and the stores after it
  // The stores on the load's location that arrived after the store it read are its from-read
  // successors. When that store has left the window, or the load read initial memory, every store
  // on the location qualifies. Slot numbers wrap at WINDOW, so "after" is a range on the ring.
  logic              location_known;
  logic [WINDOW-1:0] location;
  logic [WINDOW-1:0] read_from;
  logic              read_valid;
  logic              ring_wraps;
  logic [WINDOW-1:0] younger;
  logic [WINDOW-1:0] later_stores;
  logic              coherence;

  assign location_known = e_located && e_hit;
  assign location = same_location & {WINDOW{location_known}};
  assign read_from = store_slot & named_store & ~own_slot;
  assign read_valid = e_load && e_checked && !e_address_mismatch && |read_from;
  assign ring_wraps = e_store_slot >= 7'(e_slot);

  always_comb begin
    if (!read_valid) begin
      younger = '1;
    end else if (ring_wraps) begin
      younger = after_store | before_own;
    end else begin
      younger = after_store & before_own;
    end
  end

  assign later_stores = location & is_store & younger & ~own_slot;
  assign coherence = cfg_tso && e_load && e_load_edges && |(later_stores & same_core);

  // Masks
  logic [WINDOW-1:0] reads_from_edge;
  logic [WINDOW-1:0] coherence_edge;
  logic [WINDOW-1:0] from_read_edge;
  logic [WINDOW-1:0] predecessors;
  logic [WINDOW-1:0] successors;

  assign reads_from_edge = read_from & {WINDOW{read_valid && (!cfg_tso || e_value_core != e_core)}};
  assign coherence_edge = last_store_slot & record_live & location & {WINDOW{e_store && e_last_store_valid}};
  assign from_read_edge = location & is_load & {WINDOW{e_store}};
  assign predecessors = (program_order | reads_from_edge | coherence_edge | from_read_edge) & ~own_slot;
  assign successors = later_stores & {WINDOW{e_load && e_load_edges}};

  // Record update
  // A load with a value error carries no location, because the store that it names may still
  // arrive and would then get a false from-read edge from it.
  logic tagged_new;

  assign tagged_new = e_located && !e_never_written && !e_other_address;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : record
    logic       slot_clock;
    logic [1:0] slot_kind;
    logic [3:0] slot_core;
    logic [6:0] slot_serial;
    logic [8:0] slot_location;

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (e_valid && own_slot[slot] || clear),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_kind <= clear || e_empty ? KIND_EMPTY : e_kind;
      slot_core <= e_core;
      slot_serial <= e_value_serial;
      slot_location <= e_location;
    end

    assign record_kind[slot] = slot_kind;
    assign record_core[slot] = slot_core;
    assign record_serial[slot] = slot_serial;
    assign record_location[slot] = slot_location;
  end

  // Flags of every slot
  // A newer store on the location takes the live bit, and an eviction of the location takes the
  // tag as well. Every event takes the last bit of its core and kind.
  logic event_clock;

  clock_gate event_gate (
    .clk         (clk),
    .enable      (e_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (clear) begin
      record_tagged <= '0;
      record_live <= '0;
      record_last <= '0;
    end else begin
      record_tagged <= own_slot & {WINDOW{tagged_new}}
                     | ~own_slot & record_tagged & ~(same_location & {WINDOW{e_evict}});
      record_live <= own_slot & {WINDOW{e_store}}
                   | ~own_slot & record_live & ~(same_location & {WINDOW{e_evict || e_store}});
      record_last <= own_slot & {WINDOW{!e_empty}}
                   | ~own_slot & record_last & ~(same_core & same_kind & {WINDOW{!e_empty}});
    end
  end

  // Stage G registers
  logic [2:0] event_class;

  always_comb begin
    if (|e_error) begin
      event_class = CLASS_TRACE_ERROR;
    end else if (e_never_written) begin
      event_class = CLASS_NEVER_WRITTEN;
    end else if (e_other_address) begin
      event_class = CLASS_OTHER_ADDRESS;
    end else if (coherence) begin
      event_class = CLASS_COHERENCE;
    end else begin
      event_class = '0;
    end
  end

  always_ff @(posedge clk) begin
    g_valid <= e_valid && !clear;
  end

  always_ff @(posedge event_clock) begin
    g_slot <= e_slot;
    g_predecessors <= predecessors;
    g_successors <= successors;
    g_class <= event_class;
    g_detail <= e_error;
    g_unchecked <= e_unchecked;
    g_core <= e_core;
    g_kind <= e_kind;
    g_address <= e_kind == KIND_FENCE ? '0 : e_address;
  end

endmodule
