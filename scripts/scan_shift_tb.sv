// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int TAIL = 512;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + TAIL;

  logic         clk_core = 0;
  logic         clk_trace = 0;
  logic         clk_ring = 0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         trace_ready;
  logic         viol_valid;
  logic [63:0]  viol_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // Shift clocks
  // All three run at 10 ns in shift. Their phases differ, since no chain crosses between them.
  initial begin
    #1;
    forever #5 clk_core = !clk_core;
  end

  initial begin
    #3;
    forever #5 clk_trace = !clk_trace;
  end

  initial begin
    #7;
    forever #5 clk_ring = !clk_ring;
  end

  marlow_mcc dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_trace      (clk_trace),
    .rst_trace_n    (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .trace_valid    (1'b0),
    .trace_ready    (trace_ready),
    .trace_data     ('0),
    .viol_valid     (viol_valid),
    .viol_ready     (1'b1),
    .viol_data      (viol_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd5),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int finished = 0;

  // Chains
  // A bit driven at the falling edge of cycle n leaves the chain at the falling edge of cycle n + length,
  // inverted once per flop and once per inverter on the way.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain < 6) ? clk_core : (chain == 6) ? clk_trace : clk_ring;
    logic pattern [CYCLES];
    int compared = 0;

    initial begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[cycle] = $urandom_range(1);
      end
      scan_in[chain] = 1'b0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            if (errors < 20) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                pattern[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]);
            end
            errors++;
          end
          compared++;
        end
        scan_in[chain] = pattern[cycle];
      end
      $display("chain %0d: %0d flops, %0d bits compared", chain, CHAIN_LENGTH[chain], compared);
      finished++;
    end
  end

  initial begin
    #((CYCLES + 100) * 10);
    $fatal(1, "the chains did not finish shifting");
  end

  initial begin
    wait (finished == CHAINS);
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d bits differ", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
