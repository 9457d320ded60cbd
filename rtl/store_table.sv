// Store table: the window slot and address of each core's last 128 stores, indexed by {core, serial[6:0]}
module store_table #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 t_table_access,
  input  logic [1:0]           t_kind,
  input  logic [3:0]           t_value_core,
  input  logic [6:0]           t_value_serial,
  input  logic [34:3]          t_address,
  input  logic [SLOT_BITS-1:0] t_slot,
  output logic [6:0]           e_store_slot,
  output logic                 e_address_mismatch
);

  localparam logic [1:0] KIND_STORE = 2'd1;

  // Macro
  // A store writes its entry in T and a load reads in T, so a load always sees the entry of a store
  // one or more events ahead of it and the table needs no forwarding.
  logic        t_write;
  logic [38:0] read_entry;

  assign t_write = t_kind == KIND_STORE;

  sram_2048x39 memory (
    .scan_en (scan_en),
    .clk     (clk),
    .ce      (t_table_access),
    .we      (t_write),
    .addr    ({t_value_core, t_value_serial}),
    .wdata   ({7'(t_slot), t_address}),
    .rdata   (read_entry)
  );

  // Load address in C
  logic        c_read;
  logic [34:3] c_address;
  logic        c_clock;

  clock_gate c_gate (
    .clk         (clk),
    .enable      (t_table_access && !t_write || clear),
    .test_enable (scan_en),
    .gated_clk   (c_clock)
  );

  always_ff @(posedge clk) begin
    c_read <= t_table_access && !t_write && !clear;
  end

  always_ff @(posedge c_clock) begin
    c_address <= t_address;
  end

  // Address check
  logic e_clock;

  clock_gate e_gate (
    .clk         (clk),
    .enable      (c_read || clear),
    .test_enable (scan_en),
    .gated_clk   (e_clock)
  );

  always_ff @(posedge e_clock) begin
    e_store_slot <= read_entry[38:32];
    e_address_mismatch <= read_entry[31:0] != c_address;
  end

endmodule
