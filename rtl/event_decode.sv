// Decode stage D. Each record from the trace FIFO is checked against the trace format, given its
// window slot, and checked against its core's serial state. A load is classified by the value it
// read, so that only a load whose store must still be in the store table is looked up there. The
// per-core state is read and written in this one cycle, so the next record sees every update.
module event_decode #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  output logic                 t_valid,
  output logic                 t_lookup,
  output logic                 t_table_access,
  output logic [1:0]           t_kind,
  output logic [3:0]           t_core,
  output logic                 t_empty,
  output logic [4:0]           t_error,
  output logic                 t_initial,
  output logic                 t_checked,
  output logic                 t_unchecked,
  output logic                 t_never_written,
  output logic [3:0]           t_value_core,
  output logic [6:0]           t_value_serial,
  output logic [47:3]          t_address,
  output logic [SLOT_BITS-1:0] t_slot
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Record fields
  logic [1:0]  kind;
  logic [3:0]  core;
  logic [9:0]  reserved;
  logic [47:0] address;
  logic [3:0]  value_core;
  logic [59:0] value_serial;
  logic        is_load;
  logic        is_store;

  assign kind = in_data[1:0];
  assign core = in_data[5:2];
  assign reserved = in_data[15:6];
  assign address = in_data[63:16];
  assign value_core = in_data[127:124];
  assign value_serial = in_data[123:64];
  assign is_load = kind == KIND_LOAD;
  assign is_store = kind == KIND_STORE;

  // Format checks
  logic [4:0] error;
  logic       format_error;
  logic       load_ok;
  logic       store_ok;

  assign error[0] = kind == KIND_RESERVED;
  assign error[1] = |reserved;
  assign error[2] = kind != KIND_FENCE && |address[2:0];
  assign error[3] = is_store && (value_core != core || value_serial == '0);
  assign format_error = |error[3:0];
  assign load_ok = is_load && !format_error;
  assign store_ok = is_store && !format_error;

  // Per-core state of the value's core
  // A store without a format error names its own core in its value, so one lookup by the value's
  // core serves both the serial check of a store and the classification of a load.
  logic        synced [16];
  logic [59:0] serial_last [16];
  logic [59:0] serial_floor [16];
  logic        core_synced;
  logic [59:0] core_last;
  logic [59:0] core_floor;

  assign core_synced = synced[value_core];
  assign core_last = serial_last[value_core];
  assign core_floor = serial_floor[value_core];

  // Serial gap
  logic serial_gap;

  assign serial_gap = store_ok && core_synced && value_serial - 60'd1 != core_last;
  assign error[4] = serial_gap;

  // Load classification
  logic serial_zero;
  logic initial_memory;
  logic above_last;
  logic below_floor;
  logic too_old;
  logic never_written;
  logic unchecked;
  logic checked;

  assign serial_zero = value_serial == '0;
  assign initial_memory = load_ok && serial_zero && value_core == '0;
  assign above_last = value_serial > core_last;
  assign below_floor = value_serial < core_floor;
  assign too_old = {1'b0, value_serial} + 61'd128 <= {1'b0, core_last};
  assign never_written = load_ok && (serial_zero && value_core != '0 || core_synced && above_last);
  assign unchecked = load_ok && !serial_zero && (!core_synced || !above_last && (below_floor || too_old));
  assign checked = load_ok && !serial_zero && core_synced && !above_last && !below_floor && !too_old;

  // Per-core state update
  for (genvar index = 0; index < 16; index++) begin : core_state
    logic        state_clock;
    logic        state_synced;
    logic [59:0] state_last;
    logic [59:0] state_floor;

    clock_gate state_gate (
      .clk         (clk),
      .enable      (in_valid && store_ok && value_core == 4'(index) || clear),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      state_synced <= !clear;
      state_last <= value_serial;
      if (!state_synced || serial_gap) begin
        state_floor <= value_serial;
      end
    end

    assign synced[index] = state_synced;
    assign serial_last[index] = state_last;
    assign serial_floor[index] = state_floor;
  end

  // Slot numbering
  logic [SLOT_BITS-1:0] slot_count;
  logic                 event_clock;

  clock_gate event_gate (
    .clk         (clk),
    .enable      (in_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (clear || slot_count == SLOT_BITS'(WINDOW - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // Stage T registers
  always_ff @(posedge clk) begin
    if (clear) begin
      t_valid <= 1'b0;
      t_lookup <= 1'b0;
      t_table_access <= 1'b0;
    end else begin
      t_valid <= in_valid;
      t_lookup <= in_valid && (load_ok || store_ok);
      t_table_access <= in_valid && (store_ok || checked);
    end
  end

  always_ff @(posedge event_clock) begin
    t_kind <= kind;
    t_core <= core;
    t_empty <= format_error;
    t_error <= error;
    t_initial <= initial_memory;
    t_checked <= checked;
    t_unchecked <= unchecked;
    t_never_written <= never_written;
    t_value_core <= value_core;
    t_value_serial <= value_serial[6:0];
    t_address <= address[47:3];
    t_slot <= slot_count;
  end

endmodule
