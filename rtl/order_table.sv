// Order table, read in T, compared in C and written in E. Each of the four ways is one register-file
// macro of 128 sets, and an entry holds an address tag and the slot of the address's last store.
// The compare in C sees every write that its macro read missed, taken from the two older events in
// E and G, so back-to-back events on one set behave as if the table were updated at once. Valid bits
// and victim pointers sit in flops and are written in E, with a bypass to the event in C.
module order_table #(
  parameter  int WINDOW    = 73,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 t_lookup,
  input  logic [1:0]           t_kind,
  input  logic [47:3]          t_address,
  input  logic [SLOT_BITS-1:0] t_slot,
  output logic [8:0]           e_location,
  output logic                 e_hit,
  output logic                 e_last_store_valid,
  output logic [6:0]           e_last_store_slot
);

  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam logic [1:0] KIND_STORE = 2'd1;

  // Entry word {has_store, last_slot[6:0], tag[37:0]}, zero-extended to the macro's 64 bits
  localparam int WORD_BITS = 46;
  localparam int HAS_STORE = 45;

  // Pending writes, from the events in E and G
  logic                 e_write;
  logic                 e_allocate;
  logic [6:0]           e_set;
  logic [1:0]           e_way;
  logic                 e_store;
  logic [SLOT_BITS-1:0] e_slot;
  logic [37:0]          e_tag;
  logic [WORD_BITS-1:0] e_word;
  logic                 g_write;
  logic [1:0]           g_way;
  logic                 g_store;
  logic [SLOT_BITS-1:0] g_slot;
  logic [37:0]          g_tag;
  logic [WORD_BITS-1:0] g_word;

  assign e_word = {e_store, 7'(e_slot), e_tag};
  assign g_word = {g_store, 7'(g_slot), g_tag};

  // Macros
  logic [63:0] read_word [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : way_memory
    sram_regfile_128x64 memory (
      .scan_en (scan_en),
      .wclk    (clk),
      .wen     (e_write && e_way == 2'(way)),
      .waddr   (e_set),
      .wdata   ({{(64 - WORD_BITS){1'b0}}, e_word}),
      .rclk    (clk),
      .ren     (t_lookup),
      .raddr   (t_address[9:3]),
      .rdata   (read_word[way])
    );
  end

  // Stage C registers
  logic                 c_lookup;
  logic                 c_store;
  logic [6:0]           c_set;
  logic [37:0]          c_tag;
  logic [SLOT_BITS-1:0] c_slot;
  logic                 c_same_set_e;
  logic                 c_same_set_g;
  logic                 c_clock;

  clock_gate c_gate (
    .clk         (clk),
    .enable      (t_lookup || clear),
    .test_enable (scan_en),
    .gated_clk   (c_clock)
  );

  always_ff @(posedge clk) begin
    c_lookup <= t_lookup && !clear;
  end

  // The set compares for forwarding are made a cycle early, against the events that will be in E
  // and G, to keep them off the compare loop in C.
  always_ff @(posedge c_clock) begin
    c_store <= t_kind == KIND_STORE;
    c_set <= t_address[9:3];
    c_tag <= t_address[47:10];
    c_slot <= t_slot;
    c_same_set_e <= t_address[9:3] == c_set;
    c_same_set_g <= t_address[9:3] == e_set;
  end

  // Valid bits and victim pointers
  logic [WAYS-1:0] valid [SETS];
  logic [1:0]      victim [SETS];

  for (genvar group = 0; group < SETS / 16; group++) begin : state_group
    logic group_clock;

    clock_gate group_gate (
      .clk         (clk),
      .enable      (e_allocate && e_set[6:4] == 3'(group) || clear),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    for (genvar index = 0; index < 16; index++) begin : set_state
      localparam int SET = group * 16 + index;
      logic [WAYS-1:0] valid_ways;
      logic [1:0]      victim_way;

      always_ff @(posedge group_clock) begin
        if (clear) begin
          valid_ways <= '0;
          victim_way <= '0;
        end else if (e_allocate && e_set == 7'(SET)) begin
          valid_ways[e_way] <= 1'b1;
          victim_way <= e_way + 2'd1;
        end
      end

      assign valid[SET] = valid_ways;
      assign victim[SET] = victim_way;
    end
  end

  // Set state as seen in C
  // The event in E has chosen its way but writes the flops only at the end of this cycle.
  logic            set_pending;
  logic [WAYS-1:0] set_valid;
  logic [1:0]      set_victim;

  assign set_pending = e_allocate && c_same_set_e;
  assign set_valid = valid[c_set] | (set_pending ? WAYS'(1) << e_way : '0);
  assign set_victim = set_pending ? e_way + 2'd1 : victim[c_set];

  // Forwarding and tag compare
  // The event in G wrote on the edge that sampled this read, and a same-edge read returns the old
  // word, so both older writes are forwarded, the newer one first.
  logic [WORD_BITS-1:0] entry [WAYS];
  logic [WAYS-1:0]      hit;

  for (genvar way = 0; way < WAYS; way++) begin : compare
    logic from_e;
    logic from_g;

    assign from_e = e_write && c_same_set_e && e_way == 2'(way);
    assign from_g = g_write && c_same_set_g && g_way == 2'(way);
    assign entry[way] = from_e ? e_word : (from_g ? g_word : read_word[way][WORD_BITS-1:0]);
    assign hit[way] = set_valid[way] && entry[way][37:0] == c_tag;
  end

  // Way choice
  logic                 any_hit;
  logic [1:0]           hit_way;
  logic [1:0]           free_way;
  logic [1:0]           way;
  logic [WORD_BITS-1:0] hit_entry;

  assign any_hit = |hit;
  assign hit_way = {hit[3] || hit[2], hit[3] || hit[1]};

  always_comb begin
    free_way = set_victim;
    for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
      if (!set_valid[candidate]) begin
        free_way = 2'(candidate);
      end
    end
  end

  assign way = any_hit ? hit_way : free_way;

  always_comb begin
    hit_entry = '0;
    for (int candidate = 0; candidate < WAYS; candidate++) begin
      hit_entry = hit_entry | (hit[candidate] ? entry[candidate] : '0);
    end
  end

  // Stage E registers
  logic e_clock;

  clock_gate e_gate (
    .clk         (clk),
    .enable      (c_lookup || clear),
    .test_enable (scan_en),
    .gated_clk   (e_clock)
  );

  always_ff @(posedge clk) begin
    e_write <= c_lookup && (c_store || !any_hit) && !clear;
    e_allocate <= c_lookup && !any_hit && !clear;
  end

  always_ff @(posedge e_clock) begin
    e_set <= c_set;
    e_way <= way;
    e_store <= c_store;
    e_slot <= c_slot;
    e_tag <= c_tag;
    e_hit <= any_hit;
    e_last_store_valid <= any_hit && hit_entry[HAS_STORE];
    e_last_store_slot <= hit_entry[44:38];
  end

  assign e_location = {e_set, e_way};

  // Stage G copy of the write
  logic g_clock;

  clock_gate g_gate (
    .clk         (clk),
    .enable      (e_write || clear),
    .test_enable (scan_en),
    .gated_clk   (g_clock)
  );

  always_ff @(posedge clk) begin
    g_write <= e_write && !clear;
  end

  always_ff @(posedge g_clock) begin
    g_way <= e_way;
    g_store <= e_store;
    g_slot <= e_slot;
    g_tag <= e_tag;
  end

  // At most one way holds an address
  always @(posedge clk) begin
    if (c_lookup && !clear) begin
      assert ((hit & (hit - 1'b1)) == '0);
    end
  end

endmodule
