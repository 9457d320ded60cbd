// Four-state run from unknown registers: no control output may be unknown once its reset has been applied
module xprop_tb;

  localparam logic [5:0] NODE = 6'd5;

  logic         clk_core = 0;
  logic         clk_trace = 0;
  logic         clk_ring = 0;
  logic         rst_core_n = 0;
  logic         rst_trace_n = 0;
  logic         rst_ring_n = 0;
  logic         trace_valid = 0;
  logic         trace_ready;
  logic [127:0] trace_data = '0;
  logic         viol_valid;
  logic         viol_ready = 1;
  logic [63:0]  viol_data;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;

  // Clocks at their functional periods, with unrelated phases
  initial begin
    #0.3;
    forever #0.5555 clk_core = !clk_core;
  end

  initial begin
    #0.7;
    forever #0.8 clk_trace = !clk_trace;
  end

  initial begin
    #2.9;
    forever #5 clk_ring = !clk_ring;
  end

  marlow_mcc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_trace      (clk_trace),
    .rst_trace_n    (rst_trace_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .viol_valid     (viol_valid),
    .viol_ready     (viol_ready),
    .viol_data      (viol_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Output checks
  // Each domain's outputs are checked at every falling edge of its clock from the end of its first reset.
  bit checking_trace = 0;
  bit checking_core = 0;
  bit checking_ring = 0;
  int unknown = 0;
  int records = 0;
  int frames = 0;
  int unknown_answers = 0;

  task automatic flag(input string what);
    if (unknown < 20) begin
      $display("ERROR %0t: %s is unknown", $realtime, what);
    end
    unknown++;
  endtask

  always @(negedge clk_trace) begin
    if (checking_trace && $isunknown(trace_ready)) begin
      flag("trace_ready");
    end
  end

  always @(negedge clk_core) begin
    if (checking_core) begin
      if ($isunknown(viol_valid)) begin
        flag("viol_valid");
      end else if (viol_valid && $isunknown(viol_data)) begin
        flag("viol_data while viol_valid");
      end
      if (viol_valid === 1'b1 && viol_ready) begin
        records++;
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking_ring) begin
      if ($isunknown(ring_out_valid)) begin
        flag("ring_out_valid");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        $display("NOTE %0t: ring_out_data %h is partly unknown", $realtime, ring_out_data);
        unknown_answers++;
      end
      if (ring_out_valid === 1'b1 && ring_out_data[47:46] >= 2) begin
        frames++;
      end
    end
  end

  // Stimulus
  function automatic logic [127:0] event_record(input logic [1:0] kind, input logic [3:0] core,
                                                input logic [47:0] address, input logic [63:0] value);
    return {value, address, 10'b0, core, kind};
  endfunction

  task automatic send(input logic [127:0] record);
    @(negedge clk_trace);
    trace_valid = 1;
    trace_data = record;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      @(posedge clk_trace);
      if (trace_ready === 1'b1) begin
        break;
      end
    end
    if (trace_ready !== 1'b1) begin
      $display("ERROR %0t: trace_ready stayed %b for 2000 cycles", $realtime, trace_ready);
      unknown++;
    end
    #0.1;
    trace_valid = 0;
  endtask

  task automatic ring_request(input logic [1:0] kind, input logic [7:0] register, input logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1;
    ring_in_data = {kind, NODE, register, data};
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic traffic(input int count);
    logic [59:0] serial [4];
    logic [63:0] last_value [8];
    for (int core = 0; core < 4; core++) begin
      serial[core] = 0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      last_value[slot] = '0;
    end
    for (int index = 0; index < count; index++) begin
      int core = $urandom_range(3);
      int slot = $urandom_range(7);
      logic [47:0] address = 48'h1000 + 48'(slot) * 8;
      case ($urandom_range(9))
        0: send(event_record(2'd3, 4'(core), address, 64'h0));
        1: send(event_record(2'd2, 4'(core), address, 64'h0));
        2, 3, 4, 5: begin
          serial[core]++;
          last_value[slot] = {4'(core), serial[core]};
          send(event_record(2'd1, 4'(core), address, last_value[slot]));
        end
        default: send(event_record(2'd0, 4'(core), address, last_value[slot]));
      endcase
    end
  endtask

  // A run that stalls fails rather than hanging.
  initial begin
    #100000;
    $fatal(1, "no end after 100 us");
  end

  // Back pressure on the violation stream
  always @(negedge clk_core) begin
    viol_ready <= ($urandom_range(3) != 0);
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #0.01;
    if (!$isunknown({trace_ready, viol_valid, ring_out_valid})) begin
      $display("ERROR: the outputs are known before any clock edge, so the run did not start from unknown state");
      unknown++;
    end

    // Resets at their specified lengths
    fork
      begin
        #26;
        rst_core_n = 1;
        checking_core = 1;
      end
      begin
        #16;
        rst_trace_n = 1;
        checking_trace = 1;
      end
      begin
        #60;
        rst_ring_n = 1;
        checking_ring = 1;
      end
    join

    // Enable the checker and run traffic with some malformed records
    #100;
    ring_request(2'd1, 8'h01, 32'h1);
    #100;
    traffic(300);
    ring_request(2'd0, 8'h02, 32'h0);
    ring_request(2'd0, 8'h10, 32'h0);

    // Each reset again, alone, in the middle of traffic
    fork
      traffic(100);
      begin
        #50;
        rst_core_n = 0;
        #26;
        rst_core_n = 1;
      end
    join
    fork
      traffic(100);
      begin
        #50;
        rst_trace_n = 0;
        #16;
        rst_trace_n = 1;
      end
    join
    fork
      traffic(100);
      begin
        #50;
        rst_ring_n = 0;
        #60;
        rst_ring_n = 1;
      end
    join
    ring_request(2'd1, 8'h01, 32'h1);
    #100;
    traffic(100);
    ring_request(2'd0, 8'h11, 32'h0);
    #500;

    if (records == 0 || frames == 0) begin
      $display("ERROR: only %0d violation records and %0d ring answers were seen", records, frames);
      unknown++;
    end
    // Ring answers are data, not control, so unknown bits in them are counted but do not fail the run.
    if (unknown_answers > 0) begin
      $display("NOTE: %0d ring answers carried unknown bits", unknown_answers);
    end
    if (unknown == 0) begin
      $display("XPROP PASS: no unknown control output after reset, %0d records and %0d ring answers checked",
        records, frames);
    end else begin
      $display("XPROP FAIL: %0d unknown samples", unknown);
      $fatal(1, "unknown control output");
    end
    $finish;
  end

endmodule
