// Two-clock FIFO that carries trace records from clk_trace to clk_core. The
// 128 records sit in two 128x64 register files, one per half record, and each
// side sees the other's pointer in Gray code through a synchronizer. A reset of
// either side flushes both: each side publishes an alive level, and a side keeps
// clearing until it sees the other side alive again after its own clear.
module trace_fifo (
  input  logic         clk_trace,
  input  logic         trace_reset,
  input  logic         trace_valid,
  output logic         trace_ready,
  input  logic [127:0] trace_data,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         pop_enable,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         core_clear,
  input  logic         scan_en
);

  logic         trace_alive;
  logic         core_alive;
  logic         trace_alive_seen;
  logic         core_alive_seen;
  logic         trace_clear;

  logic         accept;
  logic         not_full;
  logic         staged_valid;
  logic [127:0] staged_data;
  logic         staged_clock;

  logic [7:0]   write_pointer;
  logic [7:0]   write_next;
  logic [7:0]   write_gray;
  logic         write_clock;
  logic [7:0]   write_gray_seen;

  logic [7:0]   read_pointer;
  logic [7:0]   read_next;
  logic [7:0]   read_gray;
  logic         read_clock;
  logic [7:0]   read_gray_seen;
  logic [7:0]   read_seen;
  logic [7:0]   fill_next;

  logic         pop;
  logic         fetch_valid;
  logic [127:0] fetch_data;
  logic         out_clock;

  // Reset handshake, trace side
  always_ff @(posedge clk_trace) begin
    trace_alive <= !trace_reset;
  end

  sync_cell u_core_alive_sync (
    .clk   (clk_trace),
    .reset (trace_reset),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  assign trace_clear = trace_reset || !core_alive_seen;

  // Reset handshake, core side
  sync_cell u_trace_alive_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (trace_alive),
    .q     (trace_alive_seen)
  );

  always_ff @(posedge clk_core) begin
    core_alive <= !core_reset && trace_alive_seen;
  end

  assign core_clear = core_reset || !trace_alive_seen;

  // Input register
  assign trace_ready = not_full && !trace_clear;
  assign accept = trace_valid && trace_ready;

  always_ff @(posedge clk_trace) begin
    if (trace_clear) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= accept;
    end
  end

  clock_gate u_staged_gate (
    .clk         (clk_trace),
    .enable      (accept || trace_reset),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    if (trace_reset) begin
      staged_data <= '0;
    end else begin
      staged_data <= trace_data;
    end
  end

  // Write pointer
  assign write_next = write_pointer + {7'd0, staged_valid};

  clock_gate u_write_gate (
    .clk         (clk_trace),
    .enable      (staged_valid || trace_clear),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (trace_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Fill level seen from the trace side
  // The pointer synchronizers take no clear. Each side stops clearing only
  // after the other side's pointer has sat at zero for longer than two stages.
  sync_cell #(.WIDTH(8)) u_read_sync (
    .clk   (clk_trace),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_seen[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  // The count includes the staged record and this cycle's accept, so the FIFO
  // reads full one record early and never overruns with a registered ready.
  assign fill_next = write_next + {7'd0, accept} - read_seen;

  always_ff @(posedge clk_trace) begin
    if (trace_clear) begin
      not_full <= 1'b1;
    end else begin
      not_full <= fill_next != 8'd128;
    end
  end

  // Record storage
  sram_regfile_128x64 u_low_half (
    .scan_en (scan_en),
    .wclk    (clk_trace),
    .wen     (staged_valid),
    .waddr   (write_pointer[6:0]),
    .wdata   (staged_data[63:0]),
    .rclk    (clk_core),
    .ren     (pop),
    .raddr   (read_pointer[6:0]),
    .rdata   (fetch_data[63:0])
  );

  sram_regfile_128x64 u_high_half (
    .scan_en (scan_en),
    .wclk    (clk_trace),
    .wen     (staged_valid),
    .waddr   (write_pointer[6:0]),
    .wdata   (staged_data[127:64]),
    .rclk    (clk_core),
    .ren     (pop),
    .raddr   (read_pointer[6:0]),
    .rdata   (fetch_data[127:64])
  );

  // Read pointer, F0
  sync_cell #(.WIDTH(8)) u_write_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign pop = pop_enable && !core_clear && (write_gray_seen != read_gray);
  assign read_next = read_pointer + 8'd1;

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (pop || core_clear),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Output register, F1
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      fetch_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= pop;
      out_valid <= fetch_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (fetch_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (core_reset) begin
      out_data <= '0;
    end else begin
      out_data <= fetch_data;
    end
  end

endmodule
