// Violation record queue between the checker and the viol_* stream. A record
// goes straight to the output register when nothing older is waiting, otherwise
// it waits in a two-entry staging queue and, under backpressure, in a 256-entry
// circular log in a single-port SRAM. The SRAM's controls come from registers
// only, so viol_ready never reaches the macro. A word read from the log lands in
// the output register, or in a two-entry skid queue when the output is busy,
// which lets the log drain at one record per cycle.
module violation_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [3:0]  ev_class,
  input  logic [5:0]  ev_detail,
  input  logic [31:0] ev_seq,
  input  logic [3:0]  ev_core,
  input  logic [1:0]  ev_kind,
  input  logic [15:0] ev_addr,
  output logic        viol_valid,
  input  logic        viol_ready,
  output logic [63:0] viol_data,
  output logic        drop
);

  localparam logic [3:0] CLASS_TRACE_ERROR = 4'd5;
  localparam logic [1:0] KIND_FENCE = 2'd2;

  logic        record_valid;
  logic [5:0]  record_detail;
  logic [15:0] record_addr;
  logic [63:0] record;

  logic        out_valid;
  logic [63:0] out_data;
  logic        out_room;
  logic        out_load;
  logic [63:0] out_next;
  logic        out_clock;

  logic [1:0]  skid_count;
  logic [63:0] skid_first;
  logic [63:0] skid_second;
  logic        skid_pop;
  logic        skid_push;
  logic        skid_first_load;
  logic        skid_second_load;
  logic        skid_first_clock;
  logic        skid_second_clock;
  logic [2:0]  held_count;

  logic [1:0]  stage_count;
  logic [63:0] stage_first;
  logic [63:0] stage_second;
  logic        stage_full;
  logic        stage_pop;
  logic        stage_push;
  logic        first_load;
  logic        second_load;
  logic        first_clock;
  logic        second_clock;

  logic [7:0]  log_head;
  logic [7:0]  log_tail;
  logic [8:0]  log_count;
  logic        log_empty;
  logic        log_full;
  logic        log_read;
  logic        log_write;
  logic        write_forced;
  logic        read_room;
  logic        read_pending;
  logic [63:0] log_rdata;
  logic        pointer_clock;

  logic        take_skid;
  logic        take_read;
  logic        take_stage;
  logic        take_record;
  logic        drop_now;

  // Record former
  assign record_valid = ev_valid && (ev_class != 4'd0);
  assign record_detail = (ev_class == CLASS_TRACE_ERROR) ? ev_detail : 6'd0;
  assign record_addr = (ev_kind == KIND_FENCE) ? 16'd0 : ev_addr;
  assign record = {ev_class, ev_core, ev_kind, record_detail, ev_seq, record_addr};

  // Macro use, from registers only
  assign log_empty = log_count == 9'd0;
  assign log_full = log_count[8];
  assign stage_full = stage_count == 2'd2;

  // A read may start only while at most two records sit in the output
  // register, the skid queue and the macro output, so the word it returns
  // always finds a free place whatever viol_ready does meanwhile.
  assign held_count = {1'b0, skid_count} + {2'b0, out_valid} + {2'b0, read_pending};
  assign read_room = held_count <= 3'd2;

  assign write_forced = stage_full && record_valid && !log_full;
  assign drop_now = stage_full && record_valid && log_full;
  assign log_read = !write_forced && !log_empty && read_room;
  assign log_write = write_forced || (!log_read && !log_empty && !log_full && stage_count != 2'd0);

  sram_256x64 u_log (
    .scan_en (scan_en),
    .clk     (clk),
    .ce      (log_read || log_write),
    .we      (log_write),
    .addr    (log_write ? log_tail : log_head),
    .wdata   (stage_first),
    .rdata   (log_rdata)
  );

  // Log pointers
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (log_read || log_write || reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset) begin
      log_head <= '0;
      log_tail <= '0;
      log_count <= '0;
    end else if (log_write) begin
      log_tail <= log_tail + 8'd1;
      log_count <= log_count + 9'd1;
    end else begin
      log_head <= log_head + 8'd1;
      log_count <= log_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      drop <= 1'b0;
    end else begin
      read_pending <= log_read;
      drop <= drop_now;
    end
  end

  // Output source, oldest first
  assign take_skid = skid_count != 2'd0;
  assign take_read = skid_count == 2'd0 && read_pending;
  assign take_stage = skid_count == 2'd0 && !read_pending && log_empty && !log_write && stage_count != 2'd0;
  assign take_record = skid_count == 2'd0 && !read_pending && log_empty && stage_count == 2'd0 && record_valid;

  assign out_room = !out_valid || viol_ready;
  assign out_load = out_room && (take_skid || take_read || take_stage || take_record);

  always_comb begin
    if (take_skid) begin
      out_next = skid_first;
    end else if (take_read) begin
      out_next = log_rdata;
    end else if (take_stage) begin
      out_next = stage_first;
    end else begin
      out_next = record;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || !out_room;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= out_next;
    end
  end

  assign viol_valid = out_valid && !reset;
  assign viol_data = out_data;

  // Skid queue
  assign skid_pop = take_skid && out_room;
  assign skid_push = read_pending && !(take_read && out_room);
  assign skid_first_load = skid_pop || (skid_push && skid_count == 2'd0);
  assign skid_second_load = skid_push && (skid_count - {1'b0, skid_pop} == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
    end
  end

  clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (skid_first_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_first_clock)
  );

  always_ff @(posedge skid_first_clock) begin
    if (reset) begin
      skid_first <= '0;
    end else if (skid_pop && skid_count == 2'd2) begin
      skid_first <= skid_second;
    end else begin
      skid_first <= log_rdata;
    end
  end

  clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (skid_second_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_second_clock)
  );

  always_ff @(posedge skid_second_clock) begin
    if (reset) begin
      skid_second <= '0;
    end else begin
      skid_second <= log_rdata;
    end
  end

  // Staging queue
  assign stage_pop = log_write || (take_stage && out_room);
  assign stage_push = record_valid && !(take_record && out_room) && !drop_now;
  assign first_load = stage_pop || (stage_push && stage_count == 2'd0);
  assign second_load = stage_push && (stage_count - {1'b0, stage_pop} == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count - {1'b0, stage_pop} + {1'b0, stage_push};
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load || reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    if (reset) begin
      stage_first <= '0;
    end else if (stage_pop && stage_full) begin
      stage_first <= stage_second;
    end else begin
      stage_first <= record;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load || reset),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    if (reset) begin
      stage_second <= '0;
    end else begin
      stage_second <= record;
    end
  end

  // Skid overrun
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(skid_count == 2'd2 && skid_push && !skid_pop));
    end
  end

endmodule
